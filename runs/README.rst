Layout runs
===========

One row for each layout run that decided something, newest last. Slack is
setup slack at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 30 ps
setup uncertainty and ideal clocks unless the stage says otherwise. The records
beside this file give the cause and the fix of each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - 994bea1 (uncommitted flow edits)
     - synthesis to database
     - 
     - 
     - 
     - 
     - 
     - 
     - r01_trial_placement.rst
   * - 2
     - 994bea1 (uncommitted flow edits)
     - global placement
     - -847
     - -29,109
     - not run
     - 0.099 (placement)
     - not run
     - 12,520
     - r01_trial_placement.rst
   * - 3
     - 994bea1
     - global placement
     - +73
     - 0
     - not run
     - 0.099 (placement)
     - not run
     - 12,520
     - r01_trial_placement.rst
