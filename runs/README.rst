Runs
====

Each row is a run that decided something. WNS and TNS are setup in func at the slow corner, hold is the worst in func at the slow and the fast corner, and the area is the placed cell area with the SRAMs (the synthesis row gives the synthesized cell area without them). Overflow counts congested global-route cells. The records below give the cause and the fix.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

.. toctree::

   r01-trial-synthesis
   r03-first-clock-tree
   r05-route-balanced
   r07-netlist-checks
   r08-first-whole-signoff
   r11-whole-signoff
   r12-signoff-pass
   r13-eco-room-trial
   r14-base-closure
   r16-congestion
   r17-four-columns
   r18-eco1
   r19-eco2
   r20-release
   r22-release
   r23-extra-rules
   r24-release-clocks
   r25-drop-estimate
   r26-grade-first-layout
   r27-grade-insertion
   r28-grade-layout
   r29-grade-clocks
   r30-release
   r31-extra-rules
   r32-extra-rules-eco1
   r33-stepping-layouts
   r34-stepping-signoff
   r35-stepping-record
   r36-stepping-release
   r37-register-mends
   r38-mends-signoff
   r39-mends-record
   r40-mends-release
   r41-six-level-signoff
