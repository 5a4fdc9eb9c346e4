eco-01: the ECO stage with a repair to do
=========================================

On route-05 and route-06 the ECO stage found nothing to repair. To see its repair work, we copied
the route-05 build and its scripts to a scratch folder and raised the stage's targets there to
12 ps of hold and 105 ps of setup, above what the layout had (+6.9 and +100.7 ps on the flow's
extraction). ``make eco`` took 12 s and reported::

    routed: setup 100.7 ps, hold 6.9 ps, 3 setup ends and 550 hold ends under margin, 0 electrical
    round 1: 550 hold buffers
    round 2: 2 hold buffers
    eco: 552 cells added, 11 resized, 0 removed, 1145 nets routed again

The detailed router left no violation. Fill, a new extraction and the final timing of the patched
layout then read::

    slow  setup   105.2 ps   hold    30.4 ps
    fast  setup   416.5 ps   hold    12.0 ps

so both targets were met on the extracted wires. Each of the 552 buffers added 9.3 to 16.0 ps at
FF, 11.2 ps on average, from its input to its output pin. The buffer report of that scratch run counted
only the flow's own hold buffers; it has counted the ECO's (``eco_hold``) since. Sign-off was not
run on the scratch layout, and nothing of it was kept.
