r08 First whole sign-off run
============================

The first whole run of the sign-off command, on the layout built from commit 2b24576 (run r06), took about two hours, most of it in the DRC deck (6,844 s). Twenty checks passed, among them slack in func and shift at the slow, typical and fast corners, drc, lvs, routing, antenna, grid, placement, crossings, equiv and rtl.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 6844 s
   PASS  lvs          10 of 10 items passed
   FAIL  structure    5 of 7 items passed
   FAIL  electrical   13 of 19 items passed
           fail slew/func/slow_1p08V_125C: 8 pins over; worst u_match_clock_gate.u_cell/SCE 2.758 ns (at most 2.507)
           fail capacitance/shift/slow_1p08V_125C: 2 pins over; worst rebuffer21965/X 428.6 fF (at most 300)
           fail port_buffers: 193 ports meet logic with no buffer or pad between
   ERROR record       runs/signoff.csv has no row for cherkasy_reg-base

- structure: the constant AXI responses (always OKAY) and the 22 unused address and write-data bits were not listed. They are now allowed, each with its reason, and the check passed in r10.
- electrical: every repair step had loaded only func, where scan_en is held at 0, so the scan enable tree and one shift-only net were never repaired, and nothing buffered the ports. Commit 5111641 repairs under both modes and buffers every port. r09 on that layout passed electrical with 19 of 19 and slack with 36 of 36, at +1.056 ns of setup and +0.080 ns of hold (from +1.000 and +0.026).
- bench, coverage, mutants, gatesim, power, ir and goals errored with ``$readmem file address beyond bounds``, because the bench's vector files were regenerated while the run read them. r10 repeated them on the same layout and all passed.
- record: the run was made without ``--record``, so runs/signoff.csv has no row. It stays in signoff/pending until the next whole run on the current layout records it.

Not run: a whole run on the layout after commit 5111641, on which grid, drop, DRC, LVS and the simulation checks have not been repeated.
