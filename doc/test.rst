================================================
Stream security filter: test procedures
================================================

The block has two test paths. Memory BIST runs March C- on all nine macros at
the full clock and is started and read through the block's IEEE 1149.1 TAP on
``tck``. Scan covers the logic through twelve chains that a tester shifts at
100 MHz and captures at speed on the functional clocks. The MBIST procedure
and the scan shift were run as tests on the final gate-level netlist of run
r27g, the reference layout of release 1.2, in its ``make signoff`` run, and
``make scan-shift-cut`` and ``make tap-mbist-fault`` on the same final
database after it; the outputs quoted here come from those runs. Scan capture has not
been simulated.

TAP
===

The TAP has a 4-bit instruction register and one shift register that serves
every data register, its length set by the instruction. Data registers shift
least significant bit first. TMS and TDI are sampled on the rising edge of
``tck``. ``tdo`` is launched on the rising edge and ``tdo_en`` is high in
Shift-IR and Shift-DR only. The chip's TAP multiplexer must retime ``tdo`` on
the falling edge before the device pin, as IEEE 1149.1 requires there.

.. list-table:: Instructions
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0xF
     - BYPASS
     - 1 bit, captures 0
   * - 0x8
     - MBIST_CTRL
     - 1 bit, START
   * - 0x9
     - MBIST_STATUS
     - 11 bits, read only
   * - any other
     - BYPASS
     - 1 bit, captures 0

The instruction register captures 0b0001. Test-Logic-Reset selects BYPASS and
clears START. A block-level TAP has no boundary-scan cells, so EXTEST and
SAMPLE are not provided.

.. list-table:: MBIST_CTRL and MBIST_STATUS
   :header-rows: 1

   * - register
     - bits
     - field
     - meaning
   * - MBIST_CTRL
     - 0
     - START
     - captures its current value and is written at Update-DR, and a 0 to 1
       change seen in clk_fab starts one BIST run
   * - MBIST_STATUS
     - 0
     - BUSY
     - a run has been started and has not ended
   * - MBIST_STATUS
     - 1
     - DONE
     - the last run has ended, cleared when a new run starts and by
       ``rst_fab_n``
   * - MBIST_STATUS
     - 10:2
     - FAIL[8:0]
     - one sticky bit a macro, 1 for a miscompare, read as 0 while DONE is 0

.. list-table:: FAIL bits
   :header-rows: 1

   * - bit
     - macro
     - instance
   * - 0 to 3
     - data macro of banks 0 to 3 (fakeram_256x128)
     - ``g_bank[b].u_bank.u_data_sram``
   * - 4 to 7
     - tag macro of banks 0 to 3 (fakeram7_256x34)
     - ``g_bank[b].u_bank.u_tag_sram``
   * - 8
     - walk cache (fakeram_256x64)
     - ``u_walk.u_cache_sram``

BUSY, DONE and FAIL cross from clk_fab into tck through two flops. FAIL is
written two clk_fab cycles before DONE rises and the TAP masks FAIL with the
synchronized DONE, so a read never shows DONE together with FAIL bits of a
different run.

Running March C-
================

The block must be in function mode: ``test_mode`` and ``scan_en`` at 0,
``clk_fab`` running at up to 1.066 GHz and ``rst_fab_n`` released. The BIST
waits by itself for the sweep that follows a fab reset, so the sequence may
start as soon as the resets are released. ``trst_n`` is held low for at least
20 ns with TMS at 1, and TMS stays at 1 while ``trst_n`` rises. The TAP is
then in Test-Logic-Reset without any ``tck`` edge.

The table gives the sequence cycle by cycle from Test-Logic-Reset. Each
column lists one bit a ``tck`` cycle, first cycle first, and spaces only group
the bits. A single bit with a longer cycle count is held for those cycles. TDO
is the value seen at the falling edge of that cycle, before the rising edge
that samples TMS and TDI, and ``-`` marks a bit that is not looked at. The TDO
of step 7 is the value for a run in which every macro passes.

.. list-table:: MBIST sequence at the TAP pins
   :header-rows: 1

   * - step
     - TMS
     - TDI
     - TDO
     - tck cycles
     - what it does
   * - 1
     - ``11111 0``
     - ``00000 0``
     - ``-``
     - 6
     - Test-Logic-Reset, then Run-Test/Idle
   * - 2
     - ``1100 0001 10``
     - ``0000 0001 00``
     - ``---- 1000 --``
     - 10
     - instruction MBIST_CTRL (0x8), with 0b0001 captured
   * - 3
     - ``100 1 10``
     - ``000 0 00``
     - ``--- 0 --``
     - 6
     - START 0
   * - 4
     - ``100 1 10``
     - ``000 1 00``
     - ``--- 0 --``
     - 6
     - START 1, which starts March C-
   * - 5
     - ``0``
     - ``0``
     - ``-``
     - 150
     - wait in Run-Test/Idle, 3.0 us
   * - 6
     - ``1100 0001 10``
     - ``0000 1001 00``
     - ``---- 1000 --``
     - 10
     - instruction MBIST_STATUS (0x9)
   * - 7
     - ``100 00000000001 10``
     - ``000 00000000000 00``
     - ``--- 01000000000 --``
     - 16
     - shift out BUSY, DONE and FAIL[0] to FAIL[8]
   * - 8
     - ``1100 0001 10``
     - ``0000 0001 00``
     - ``---- 1000 --``
     - 10
     - instruction MBIST_CTRL
   * - 9
     - ``100 1 10``
     - ``000 0 00``
     - ``--- 1 --``
     - 6
     - START 0, so that the next 1 starts a new run

Each IR step enters Shift-IR through Select-DR-Scan, Select-IR-Scan and
Capture-IR (TMS ``1100``), shifts four bits with TMS 1 on the last, and goes
through Update-IR back to Run-Test/Idle (TMS ``10``). A DR step does the same
with one TMS 1 fewer at the start. Step 4 writes START at the rising edge of
tck cycle 27, counted from 0 at step 1, and step 7 reads BUSY, DONE and the
nine FAIL bits, in that order. The run passes when BUSY is 0, DONE is 1 and
every FAIL bit is 0. If DONE is still 0, step 7 is repeated from Run-Test/Idle
(the instruction stays MBIST_STATUS) until it reads 1.

The whole sequence is 220 ``tck`` cycles, 4.40 us at 50 MHz. A run itself
takes about 2,600 clk_fab cycles: 2,560 for ten operations on each of 256
rows, a few for the start synchronizer and the collar pipeline, and the wait
for the macros to be granted. On r27g's netlist BUSY fell at most 2,627
clk_fab cycles after the START update (test below), so step 7 came about 870
cycles after the end. The grant comes once the bank pipelines are empty, and
a command in progress is finished first, so the 150 cycles of step 5 (3,198
clk_fab cycles) hold only when no command is in progress. A sync can wait for
several walks in turn, up to the specification's sync bound (Specification,
Commands, invalidation and sync), so we poll DONE whenever a sync may be in
progress.

MBIST test on the final netlist
-------------------------------

``make tap-mbist DFT_DB=<odb or v>`` drives exactly this sequence at the pins
of the gate-level netlist. It reads the table above from this document, so the
document and the test cannot drift apart, and walks the TMS column through the
IEEE 1149.1 state machine to find the shift rows and the row that writes
START. The netlist runs in Verilator with the ASAP7 cells modelled from their
Liberty and the macros from their behavioural models, with ``clk_fab`` at
1.066 GHz, ``clk_cfg`` at 200 MHz and ``tck`` at 50 MHz. Every TDO bit in the
table and ``tdo_en`` in every cycle are checked. Beside the TAP the test reads
STATUS over the register port to time BIST_BUSY in clk_fab cycles. A register
read takes about 45 clk_fab cycles, so the edges are known to that accuracy.

On run r27g's final database (``make tap-mbist
DFT_DB=build/flow/results/asap7/ssf/r27g/6_final.odb``):

.. code-block:: text

   sequence: 9 steps, 220 tck cycles, from the table 'MBIST sequence at the TAP pins' of test.rst
   source: build/flow/results/asap7/ssf/r27g/6_final.odb
   tdo_en: matches the state model (high in the 26 Shift-IR and Shift-DR rows)
   TDO outside MBIST_STATUS: 0 of 15 documented bits differ
   MBIST_STATUS (step 7, first bit first): BUSY 0, DONE 1, FAIL[0:8] 000000000 (documented for a pass: 01000000000)
   timing: 220 tck cycles, 4.40 us at 50 MHz; START written at tck row 27 (0.54 us)
   STATUS.BIST_BUSY high from clk_fab cycle 52 to 2627 after the START update (2.46 us; one register read takes about 45 clk_fab cycles)
   status read 164 tck cycles after the START update, about 870 clk_fab cycles after BIST_BUSY fell
   macro 0 g_bank[0].u_bank.u_data_sram (fakeram_256x128): PASS
   macro 1 g_bank[1].u_bank.u_data_sram (fakeram_256x128): PASS
   macro 2 g_bank[2].u_bank.u_data_sram (fakeram_256x128): PASS
   macro 3 g_bank[3].u_bank.u_data_sram (fakeram_256x128): PASS
   macro 4 g_bank[0].u_bank.u_tag_sram (fakeram7_256x34): PASS
   macro 5 g_bank[1].u_bank.u_tag_sram (fakeram7_256x34): PASS
   macro 6 g_bank[2].u_bank.u_tag_sram (fakeram7_256x34): PASS
   macro 7 g_bank[3].u_bank.u_tag_sram (fakeram7_256x34): PASS
   macro 8 u_walk.u_cache_sram (fakeram_256x64): PASS
   9 passed, 0 failed
   TAP MBIST PASS

``make tap-mbist-fault`` runs the same sequence nine times on one build, each
time with bit 0 of every word read from one macro's model stuck at 0 from the
START update on, as the testbench's ``bist_fault`` run does on the RTL. Each
run must read that macro alone as failing, and the target passes only when the
test itself fails in all nine. On r27g's final database every faulted macro showed up in its own
FAIL bit (extract of the status lines):

.. code-block:: text

   fault: bit 0 of every word read from g_bank[0].u_bank.u_data_sram is 0 from the START update on
   macro 0 g_bank[0].u_bank.u_data_sram (fakeram_256x128): FAIL (fault planted)
   fault: bit 0 of every word read from g_bank[1].u_bank.u_data_sram is 0 from the START update on
   macro 1 g_bank[1].u_bank.u_data_sram (fakeram_256x128): FAIL (fault planted)
   fault: bit 0 of every word read from g_bank[2].u_bank.u_data_sram is 0 from the START update on
   macro 2 g_bank[2].u_bank.u_data_sram (fakeram_256x128): FAIL (fault planted)
   fault: bit 0 of every word read from g_bank[3].u_bank.u_data_sram is 0 from the START update on
   macro 3 g_bank[3].u_bank.u_data_sram (fakeram_256x128): FAIL (fault planted)
   fault: bit 0 of every word read from g_bank[0].u_bank.u_tag_sram is 0 from the START update on
   macro 4 g_bank[0].u_bank.u_tag_sram (fakeram7_256x34): FAIL (fault planted)
   fault: bit 0 of every word read from g_bank[1].u_bank.u_tag_sram is 0 from the START update on
   macro 5 g_bank[1].u_bank.u_tag_sram (fakeram7_256x34): FAIL (fault planted)
   fault: bit 0 of every word read from g_bank[2].u_bank.u_tag_sram is 0 from the START update on
   macro 6 g_bank[2].u_bank.u_tag_sram (fakeram7_256x34): FAIL (fault planted)
   fault: bit 0 of every word read from g_bank[3].u_bank.u_tag_sram is 0 from the START update on
   macro 7 g_bank[3].u_bank.u_tag_sram (fakeram7_256x34): FAIL (fault planted)
   fault: bit 0 of every word read from u_walk.u_cache_sram is 0 from the START update on
   macro 8 u_walk.u_cache_sram (fakeram_256x64): FAIL (fault planted)
   TAP MBIST FAIL

Each of the nine runs also printed ``8 passed, 1 failed``, so no other macro
was read as failing. The planted fault is a stuck-at-0 on one bit, so it shows
that each FAIL bit reaches the pins from its own collar, but it does not test
every March C- element. The simulation has zero delay, so it checks function
and not timing, which sign-off covers in BIST mode. The testbench's ``bist``
and ``bist_fault`` runs, which the sign-off runs on the RTL and on the final
netlist, cover BIST with traffic and walks outstanding.

Scan
====

The block has full scan with clock gating. Every positive-edge flop with a
synchronous reset or none is an ASAP7 scan flop (SDFH), and every clock gate
is an ICG whose test enable is ``scan_en``. The nine macros are not scanned and are covered by
MBIST. Flops with an asynchronous clear are left off the chains, because no
ASAP7 scan flop has one. In r27g these are 25 flops: the two stages of each of
the fab and cfg reset synchronizers, and the TAP controller (16 state flops),
its instruction register (4) and START.

.. list-table:: Pin settings by scan mode
   :header-rows: 1

   * - pin
     - shift
     - capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``rst_fab_n``, ``rst_cfg_n``, ``trst_n``
     - 1
     - 1
   * - ``clk_fab``, ``clk_cfg``, ``tck``
     - one 100 MHz test clock on all three
     - the functional clocks at speed (0.938, 5 and 20 ns)
   * - ``tms``
     - 1
     - 1
   * - ``scan_in[11:0]``
     - chain inputs, 5 ns budget against the test clock
     - held
   * - ``scan_out[11:0]``
     - chain outputs, 5 ns budget against the test clock
     - not looked at

``test_mode`` 1 takes each reset pin around its synchronizer straight to the
synchronized reset, so the tester controls the resets. We hold them inactive,
and ATPG loads reset states through the chains. TMS at 1 keeps the TAP, which
is off the chains, in Test-Logic-Reset while ``tck`` toggles.

Chains
------

The chains are stitched after global placement in twelve stripes along x, cut
at equal scan-flop counts and ordered in a serpentine inside each stripe, so
each chain starts and ends at the south edge. Every chain starts and ends on
clk_fab. Chains 10 and 11 pass through the east end, where the clk_cfg and tck
flops sit, and each change of clock domain has a DLLx1 lockup latch clocked by
the launching flop's clock. The latch is open while that clock is low, so it
adds half a cycle of hold and no shift cycle. ASAP7's scan flop has only a QN
output, so each stage inverts, and ``scan_out`` is ``scan_in`` delayed by the
chain length and inverted when that length is odd.

.. list-table:: Chains of run r27g
   :header-rows: 1

   * - chain
     - length
     - at ``scan_out``
     - clock domains
     - lockup latches
   * - 0
     - 788
     - true
     - clk_fab
     - none
   * - 1
     - 789
     - inverted
     - clk_fab
     - none
   * - 2
     - 789
     - inverted
     - clk_fab
     - none
   * - 3
     - 789
     - inverted
     - clk_fab
     - none
   * - 4
     - 789
     - inverted
     - clk_fab
     - none
   * - 5
     - 789
     - inverted
     - clk_fab
     - none
   * - 6
     - 788
     - true
     - clk_fab
     - none
   * - 7
     - 789
     - inverted
     - clk_fab
     - none
   * - 8
     - 789
     - inverted
     - clk_fab
     - none
   * - 9
     - 789
     - inverted
     - clk_fab
     - none
   * - 10
     - 789
     - inverted
     - clk_fab, clk_cfg
     - ``scan_lockup_10_0`` clk_fab to clk_cfg, ``scan_lockup_10_1`` clk_cfg to clk_fab
   * - 11
     - 789
     - inverted
     - clk_fab, clk_cfg, tck
     - ``scan_lockup_11_2`` clk_fab to clk_cfg, ``scan_lockup_11_3`` clk_cfg to clk_fab, ``scan_lockup_11_4`` clk_fab to tck, ``scan_lockup_11_5`` tck to clk_fab

A pattern takes 789 shift cycles to load, 7.89 us at 100 MHz, and the unload
of one pattern overlaps the load of the next. The 25 flops off the chains are
not controlled or observed by scan.

Shift test on the final netlist
-------------------------------

``make scan-shift DFT_DB=<odb or v>`` holds the shift settings above, drives
a random stream into every ``scan_in`` at 100 MHz on all three clock pins and
finds, for each chain, the one delay and polarity at which ``scan_out``
repeats it. A chain passes when exactly one delay matches and its polarity
agrees with the number of inverting stages. The chain lengths must also add up
to every scan flop in the netlist. ``make scan-shift-cut`` opens one scan input
in chain 5 and must see that chain fail. On run r27g's final database (``make
scan-shift DFT_DB=build/flow/results/asap7/ssf/r27g/6_final.odb``):

.. code-block:: text

   source: build/flow/results/asap7/ssf/r27g/6_final.odb
   9466 scan flops, pattern of 1736 bits, 11204 shift cycles
   chain  0: length 788, true at scan_out, PASS
   chain  1: length 789, inverted at scan_out, PASS
   chain  2: length 789, inverted at scan_out, PASS
   chain  3: length 789, inverted at scan_out, PASS
   chain  4: length 789, inverted at scan_out, PASS
   chain  5: length 789, inverted at scan_out, PASS
   chain  6: length 788, true at scan_out, PASS
   chain  7: length 789, inverted at scan_out, PASS
   chain  8: length 789, inverted at scan_out, PASS
   chain  9: length 789, inverted at scan_out, PASS
   chain 10: length 789, inverted at scan_out, PASS
   chain 11: length 789, inverted at scan_out, PASS
   lengths 788 to 789 (0.13% apart), 9466 of 9466 scan flops on passing chains, 76 s
   other sequential cells: 25 DFFASRHQNx1_ASAP7_75t_L, 6 DLLx1_ASAP7_75t_L, 746 ICGx4_ASAP7_75t_L, 1 ICGx5_ASAP7_75t_L
   12 passed, 0 failed

On run r27g's final database ``make scan-shift-cut`` left the scan input of
flop 395 of chain 5 open and read ``chain  5: FAIL (no delay repeats the
pattern)`` and ``11 passed, 1 failed``, as it must.

The shift test is a zero-delay simulation, so it checks the connection and
order of the chains but not their timing. Shift timing is signed off in shift
mode, with ``scan_en``'s constant on the scan flops' SE pins and the clock
gates' SE pins free, so that every register is clocked (``make mode-check``;
integration notes, Constraints by mode). r27g meets it at every corner in the whole sign-off
run: hold +22.7 ps at SS and +9.6 ps at FF, with every one of the 9,506
registers clocked; setup +4.06 ns at SS, at a clock gate's enable check from
the ``scan_en`` budget; the scan ports within their 5 ns budgets against the
test clock, counted from the mean clock arrival of every register (332.1 ps at
SS). These are the figures a tester and the chip can rely on. Release 1.0 and
1.1 quoted +4.47 ns of shift setup, and their delivered shift
constraints clocked only the registers outside the gates in an OpenSTA
session (2,689 of 9,506 on r26g, 2,690 on r25f); the sign-off command timed every register with them as well, and its
shift hold and output figures are unchanged (run record "Shift timing of r26g
with the corrected constraints").

Capture
-------

Capture runs at speed on the functional clocks with ``scan_en`` at 0 and is
timed in the capture mode of sign-off, which holds ``test_mode`` at 1,
``scan_en`` at 0 and the three resets inactive. The three clocks are
asynchronous and the paths between them are bounded by a maximum delay with no
hold check. A pattern must
therefore pulse one clock domain per capture, or mask the flops that capture
from another domain. No capture pattern has been simulated on the netlist,
because the project has no ATPG tool. Capture is covered only by its timing in
sign-off, which r27g meets over function, BIST and capture modes together
(+2.1 ps of setup at SS, +9.6 ps of hold at FF).
