Runs
====

One row for each run of the flow that decided something. Slacks are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
and 25 ps setup uncertainty unless the record says otherwise. Area is standard-cell area without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - r01 synthesis, COMB_CMULS 1 to 4
     - 65a492a
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 151,150 at 2
     - 25,821 at 2
     - ``r01_synthesis_size.rst``
