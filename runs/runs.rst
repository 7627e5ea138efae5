Runs
====

One row per run of the flow that decided something. Figures are at the
slow corner (1.08 V, 125 C) with the grade's derates and the functional
mode's case analysis; placement figures use ideal clocks. A dash means the
stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells / utilization
   * - `place-1 <place_01_ripple_adders.rst>`_
     - before 0f76c6f
     - placement
     - -2.007
     - -454.863
     - 
     - 
     - 
     - 78,405 / 58.4%
   * - `place-2 <place_02_adders_mapped_for_delay.rst>`_
     - 0f76c6f
     - placement
     - -0.630
     - -19.40
     - 
     - 
     - 
     - 79,949 / 57.4%
   * - `place-3 <place_03_limit_stage_and_restart.rst>`_
     - 156dac5
     - placement
     - +0.031
     - 0.000
     - 
     - 
     - 
     - 78,358 / 56.9%
