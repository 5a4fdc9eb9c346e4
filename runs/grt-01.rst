grt-01: the raw bus crossed bank 0 twice
=========================================

The first global route of the block ended with 50 gcell edges over the capacity that the router
keeps for itself (a quarter of each layer's tracks), all on M6 and all at the east edge of bank 0.
No edge ran out of real tracks, but the report named the nets::

    violation type: Horizontal congestion
        srcs: net:net4030 net:raw_in[100] net:raw_in[162] net:raw_in[165] net:raw_in[255] net:raw_in[40] net:raw_in[58]
        comment: capacity:6 usage:7 congestion:1
        bbox = (33.0600, 78.0900) - (33.6300, 78.6600) on Layer -

The raw inputs enter on the west edge and their first stage sits in the west column, so none of
them should reach bank 0's east edge. Their port buffers stood in the channel of pair 0 instead,
east of the bank::

    raw_in[100]: hold9521 BUFx4_ASAP7_75t_L A at 36.234 82.89
    raw_in[5]: input4246 BUFx2_ASAP7_75t_L A at 35.262 112.59

Cause
-----

The side columns are regions that keep the raw stages and the ADC registers in place (place-01).
Legalisation keeps every cell that is not a member of a region out of its rows, so the port and
hold buffers, which come later, found no room in the west column. The nearest free rows were
east of bank 0, and each of the 256 bits crossed the bank on M6 to its buffer and back to its
register. The east column did the same to the raw outputs.

Fix
---

The columns only need to steer the global placer. They are now removed at the end of global
placement, once the registers stand in them, and legalisation then puts the buffers next to their
pins::

    raw_in[100]: hold7712 BUFx4_ASAP7_75t_L A at 3.186 82.89
    raw_in[5]: input4246 BUFx4_ASAP7_75t_L A at 2.268 112.86

.. list-table::
   :header-rows: 1

   * - Global route
     - grt-01
     - after the fix
   * - edges over the router's capacity (after repair)
     - 50 (35)
     - 0 (0)
   * - M6 usage
     - 16.6%
     - 11.7%
   * - wire length (um)
     - 385,317
     - 342,803
   * - tightest area
     - 99% at (30.8, 111.7) um
     - 91% at (19.4, 3.4) um
   * - setup WNS at SS after repair (ps)
     - +62.4
     - +44.1
   * - hold WNS (ps)
     - +10.1
     - +10.0

Both runs used the estimates on the platform's wire values. The worst setup path after the fix lies
inside the smoothing stage (``u_smooth.g_stage[1].level_q`` to ``g_stage[2].level_q``), away from
the raw bus, so the lower slack comes from a new placement of the readout logic and not from the
fix itself.
