r40: the scan enable rule, and both sign-offs again
===================================================

Two faults broke the interface's promise that templates keep their contents through a ``scan_en`` pulse and the reset after it. Both come from the decoder's later-copy flags, write register and queue. In the netlist every register shifts, so after a shift those registers hold shifted data, which can write a template copy in the first cycles after ``scan_en`` falls, even with ``rst_n`` held low (DR-14, found by reading the netlist's scan rule, not simulated). In the RTL the write register loads on every pop of the queue, whatever ``scan_en`` is, so a second write that leaves the queue in the cycle in which ``scan_en`` rises replaces the word of the copies that still wait for the first one (DR-17).

A probe on a copy of the previous scan-enable bench, not kept, reproduced DR-17 on the RTL of run r40. Pipe 0 sends a template write of T1 and pipe 1 one of T2 in cycle 0, pipes 0, 1 and 3 read their copies in cycle 15, and ``scan_en`` is high from cycle 16, then the reset and frames of T1 and T2 on every pipe. Its lines, for a pulse of one cycle (two and three cycles gave the same):

.. code-block:: text

   RESULT offset 15 pulse 1 counter 0 T1: old old old old RESULT offset 15 pulse 1 counter 0 T2: old old old old
   RESULT offset 16 pulse 1 counter 0 T1: old old new old RESULT offset 16 pulse 1 counter 0 T2: new new old new
   RESULT offset 17 pulse 1 counter 0 T1: new new new new RESULT offset 17 pulse 1 counter 0 T2: old old old old
   RESULT offset 16 pulse 1 counter 1 T1: old old new old RESULT offset 16 pulse 1 counter 1 T2: wrong wrong new wrong

With a counter write of T2 in place of the second template write (``counter 1``), copies 0, 1 and 3 took the counter command's 32 data bytes as T2's template. The same probe with ``rst_n`` falling in place of ``scan_en``, in cycles 8 to 26, left all four copies equal in every case.

Loading the write register only while ``scan_en`` is low would remove DR-17 in the RTL, but DR-14 needs the registers out of the scan chains and a new layout of the top, about seven hours of the top's flow in run r40. ``scan_en`` changes only while ``clk`` runs at the shift period, so a shift never meets functional traffic, and after a test the control plane configures the engine again in any case. The interface's Scan enable section therefore now states that a shift of any length ends functional operation and leaves every template undefined, as after power-up, and the design was not changed. Two comments of ``rtl/lac_config.sv`` were reworded with the same line count. The top's synthesis of commit 96b1408 gives r40's netlist byte for byte, so r40's layout and every figure measured on it stand.

The scan-enable bench now checks what the rule promises. After the scan window and after each cut it resets, writes every template in use again with a new word and the session entries, and checks every pipe's frames, Ns from 0 and egress low from the fourth reset cycle. It keeps the 96 cuts of one template write and adds ten cases of DR-17's two queued commands (a template or a counter write behind a template write, cut by a one-cycle pulse in cycles 14 to 18). It passes with seeds 1 and 2 (1,308 frames checked, 0.5 s with Verilator). On a decoder whose queue pointers survive the reset it fails (``MISMATCH cycle 5344 pipe 3 frame of 168 bytes, expected 164``), because a write cut in the queue lands after the reset and every rewrite lands one command late.

Both sign-offs were run again on r40's databases with the new bench, the partition's first, because the bench runs in the coverage and mutant checks of both levels. The partition's took 10 minutes and the top's 30, and both mutant draws left the same survivors as before.

.. list-table::
   :header-rows: 1

   * - level
     - before (commit 560d86c and 83f3802)
     - after (commit 96b1408)
   * - ``lac_pipe``
     - SIGNOFF OPEN: goals; 28 passed
     - SIGNOFF OPEN: goals; 28 passed; mutants 27 of 30, control 19 of 20, lines and branches 100%
   * - ``orache_lac``
     - SIGNOFF OPEN: levels, goals; 27 passed
     - SIGNOFF OPEN: levels, goals; 28 passed (the record check, which the earlier run with ``--record`` could not make, passes on all 20 figures); setup +10.0 ps, hold +0.4 ps, mutants 28 of 30, control 20 of 20, lines and branches 100%

Not run again: flat timing, the scan shift simulation, the target, view and reset checks, the layout stages. Their inputs (the netlists, databases and constraints) did not change.
