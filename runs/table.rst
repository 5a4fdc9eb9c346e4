Runs
====

Every run is on the ``SMOOTH_TAPS = 5`` netlist unless its record says otherwise. Setup slack is
at the slow corner with 5% OCV and the SDC's uncertainty. Up to placement the clocks are ideal, so
hold, global-route overflow and DRC are not measured yet. Area is the design area that the placer
reports (cells, taps and macros), with its share of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - `synth-taps <synth-taps.rst>`_
     - synthesis
     - +6 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 3,533 cells
   * - `place-01 <place-01.rst>`_
     - detailed placement
     - +16.6
     - 0
     - n/a
     - n/a
     - n/a
     - 31,875 (55%)
   * - `place-02 <place-02.rst>`_
     - detailed placement
     - +45.0
     - 0
     - n/a
     - n/a
     - n/a
     - 31,902 (55%)
   * - `place-03 <place-03.rst>`_
     - detailed placement
     - +34.5
     - 0
     - n/a
     - n/a
     - n/a
     - 31,892 (55%)
