Runs
====

One row per layout run, newest last. Setup slack is at the slow corner (1.08 V, 125 C) with 5% OCV
and 225 ps of uncertainty; before the clock tree the clocks are ideal. Hold is at the fast corner.
Area is the standard-cell area without the SRAMs (1.692 mm²). Each run that decided something has a
record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm²)
     - Util.
     - Record
   * - 01
     - 8b4580b
     - detailed placement
     - 57,570 synth.
     - -0.150
     - -3.43
     - --
     - --
     - --
     - 1.131
     - 50%
     - `01-first-placement.rst <01-first-placement.rst>`_
   * - 02
     - 1c022a3
     - detailed placement
     - 57,570 synth.
     - -0.135
     - -1.83
     - --
     - --
     - --
     - 1.127
     - 61.9%
     - `02-measured-outline.rst <02-measured-outline.rst>`_
