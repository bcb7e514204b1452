Shift timing of r26g with the corrected constraints
===================================================

Release 1.1's ``constraints/ssf_shift.sdc`` held ``scan_en`` at 1 on its port. The constant reaches the scan flops'
SE pins and the clock gates' test enables, and with an ICG's SE held at 1 this OpenSTA disables the gate's CLK to
GCLK rising arc. The registers behind a gate then see falling edges only, and ``check_setup`` stays clean. This
record reads r26g, release 1.1's final layout, unchanged, in shift at SS and FF with release 1.1's file and with
the corrected one, before anything is rebuilt. The corrected file (commit ba8e23d) puts the constant on the scan
flops' SE pins, found by their cell (``SDFH*``), and leaves the gates' SE pins free.

What was run
------------

All on r26g's ``6_final.odb`` and ``6_final.spef`` as built by release 1.1's run, each session on 2 to 4 threads.

* ``make mode-check`` with ``MODE_DB`` and ``MODE_SPEF`` set to r26g's files, which reads func, shift, capture and
  mbist as committed at SS and FF (``flow/check_modes.tcl``, 82 s), and ``sh tests/check_modes_fails.sh`` on the
  same files, which runs it on release 1.1's shift constraints (``tests/modes/ssf_shift_release11.sdc``).
* ``flow/shift_listing.tcl`` in ``openroad``: once with the func constraints at SS for the clock root of every
  register and clock gate, then in shift at SS and FF with each of the two files, listing the worst setup and
  hold path into every timed endpoint (``find_timing_paths -endpoint_path_count 1``). ``flow/shift_listing.py``
  joins the four listings into the tables below::

    LIST_LIBS="$SS_LIBS" LIST_DB=.../r26g/6_final.odb LIST_SPEF=.../r26g/6_final.spef \
      LIST_SDC=constraints/ssf_shift.sdc LIST_OUT=list_new_SS.tsv LIST_ROOTS_WRITE= \
      openroad -no_init -no_splash -threads 2 -exit flow/shift_listing.tcl
    python3 flow/shift_listing.py roots.tsv SS list_new_SS.tsv list_old_SS.tsv FF list_new_FF.tsv list_old_FF.tsv

  with ``SS_LIBS`` the flow's ``SLOW_LIB_FILES`` (``FAST_LIB_FILES`` at FF).
* ``signoff run signoff/ssf.toml -D variant=r26g --only timing --out ...`` in a scratch clone at ba8e23d whose
  ``build/`` was release 1.1's build folder: SIGNOFF PARTIAL (8 of 8 timing checks passed; the rest not run, as
  ``--only`` does). Release 1.1's figures beside it come from the whole sign-off run of r26g (its
  ``report.json``).

* ``flow/views_sdc.tcl`` (the views' constraints step) by hand on r26g in shift at SS, once with the corrected
  file, whose models' constraints came out equal line for line (sorted) to those that release 1.1's views step
  wrote after mending (9,466 SE pins held at 1), and once in a scratch clone with release 1.1's file as
  ``constraints/ssf_shift.sdc``, where it stopped as it must: ``1494 clock arcs stopped by a constant, first
  g_bank[0].u_bank.u_op_gate.u_icg/CLK to g_bank[0].u_bank.u_op_gate.u_icg/GCLK by
  {g_bank[0].u_bank.u_op_gate.u_icg/SE}`` (exit 1).

Not run: a rebuild (the release run of release 1.2 is recorded in "Release run of release 1.2"), TT in the
project's own sessions (the sign-off run has it).

Mode check
----------

.. list-table::
   :header-rows: 1

   * - constraints
     - corner
     - clock arcs stopped by a constant
     - register clock pins without their active edge
   * - release 1.1's shift
     - SS, FF
     - 1,494
     - 6,817 of 9,506
   * - corrected shift, func, capture, mbist
     - SS, FF
     - 0
     - 0 of 9,506

``make mode-check``: MODE CHECK PASS; the negative test ends MODE CHECK FAIL at both corners, as it must. r26g has
6,817 such registers. The same negative run on r25f, release 1.0's layout, reads 1,506 arcs and 6,816 registers at
SS and FF, the figure of the run record "Output views of r25f"; which register r26g adds was not looked into.

What the sign-off command reads
-------------------------------

.. list-table:: Shift slack in the sign-off command, r26g (ns)
   :header-rows: 1

   * - item
     - release 1.1's file
     - corrected file
   * - setup, SS
     - 4.4845, aw_valid to ``u_aw_ingress.ready_q``/D
     - 4.0573, scan_en to ``u_walk.g_mt[2].u_mt_gate.u_icg_part11``/SE
   * - output setup, SS
     - 4.4678 (``tu_aw_addr[42]``)
     - 4.4678
   * - hold, SS
     - 0.022749 (SI of ``u_aw_ingress.g_slot[6].data_q[45]``)
     - 0.022749
   * - output hold, SS
     - 0.09278 (``scan_out[5]``)
     - 0.09278
   * - setup, FF
     - 4.6773, aw_valid to a clock gate's ENA
     - 4.3372, scan_en to a clock gate's SE
   * - hold, FF
     - 0.009583, ``u_ar_ingress.g_slot[3].data_q[42]`` to ``u_ar_result.rr_cache_q[1]``/D
     - 0.009583
   * - output hold, FF
     - 0.037304 (``tu_ar_ctx[5]``)
     - 0.037304
   * - clock tree, shift
     - 9,506 clock pins
     - 9,506 clock pins
   * - scan_clk mean arrival at the port registers, SS / FF
     - 0.3321 / 0.1951
     - 0.3321 / 0.1951
   * - timed endpoints (all modes and corners)
     - 83,748
     - 84,495

The sign-off command timed the registers behind the gates with release 1.1's file too: its worst shift hold at FF
was launched by ``u_ar_ingress.g_slot[3].data_q[42]``, a register behind a gate, and its port-register means equal
the corrected file's. Release 1.1's sign-off figures for shift therefore stand for every register; the only
change is the gate enable checks that the free SE pins add (747 endpoints, 84,495 - 83,748), which now hold the
worst shift setup. What rested on the ungated registers was every OpenSTA session that reads the delivered file
as it is: the project's own shift sessions below, the views' constraints before release 1.1 mended them, and a
chip-level shift session with this timer.

Endpoints that shift newly times
--------------------------------

In the project's own session, release 1.1's file timed 6,690 endpoints in shift and the corrected one 21,677 at
each corner; every endpoint timed before is timed after. The tables group every endpoint by the clock root (func's
clocks: clk_fab, clk_cfg, tck) of its worst path's launching register and of its capturing register or gate, with
the worst slack over the endpoints that are new and over all of them. Gating is a clock gate's ENA or SE check.
A new hold of about 5 ns is a check against the far edge (a lockup latch's path).

::

  Shift at SS: worst path into each endpoint, grouped by the worst path's launching and capturing clock root (ps; new = not timed with release 1.1's shift constraints)
  
  ==========  ===========  =========  =====  =========  ========  ================  ===============  =========  ========
  launch      capture      endpoints  new    new setup  new hold  new gating setup  new gating hold  all setup  all hold
  ==========  ===========  =========  =====  =========  ========  ================  ===============  =========  ========
  clk_cfg     clk_cfg      101        43     4923.66    39.06     -                 -                4923.66    39.06   
  clk_cfg     clk_fab      46         45     4735.55    72.49     -                 -                4735.55    72.49   
  clk_cfg     output port  34         0      -          -         -                 -                4811.35    99.71   
  clk_fab     clk_cfg      25         2      4774.86    5037.24   -                 -                4774.86    50.52   
  clk_fab     clk_fab      18064      12066  4860.95    22.75     -                 -                4860.95    22.75   
  clk_fab     output port  385        85     4607.43    92.78     -                 -                4467.82    92.78   
  clk_fab     tck          12         0      -          -         -                 -                4791.10    103.88  
  input port  clk_cfg      93         49     4595.18    54.81     4586.71           226.44           4487.37    54.81   
  input port  clk_fab      3177       2696   4538.02    34.79     4057.33           150.96           4057.33    34.79   
  input port  tck          19         0      -          -         -                 -                4572.12    90.63   
  tck         clk_fab      2          1      4610.85    5193.72   -                 -                4610.85    73.25   
  tck         output port  2          0      -          -         -                 -                4666.39    125.61  
  tck         tck          83         0      -          -         -                 -                4945.08    38.53   
  ==========  ===========  =========  =====  =========  ========  ================  ===============  =========  ========
  
  Scan ports at SS: worst slack of the paths from each scan input and into each scan output (ps)
  
  ============  =========  ========  =========  ========
  port          1.1 setup  1.1 hold  1.2 setup  1.2 hold
  ============  =========  ========  =========  ========
  scan_in[0]    4681.70    133.75    4681.42    128.72  
  scan_in[1]    untimed    untimed   4747.83    63.98   
  scan_in[2]    untimed    untimed   4758.00    55.47   
  scan_in[3]    untimed    untimed   4669.01    145.92  
  scan_in[4]    untimed    untimed   4698.66    121.16  
  scan_in[5]    untimed    untimed   4696.35    126.75  
  scan_in[6]    untimed    untimed   4706.23    117.01  
  scan_in[7]    untimed    untimed   4693.83    129.92  
  scan_in[8]    untimed    untimed   4698.05    123.36  
  scan_in[9]    untimed    untimed   4682.79    135.43  
  scan_in[10]   untimed    untimed   4679.66    137.09  
  scan_in[11]   untimed    untimed   4690.21    118.77  
  scan_out[0]   untimed    untimed   4759.75    165.83  
  scan_out[1]   untimed    untimed   4725.58    194.12  
  scan_out[2]   4725.90    183.07    4726.18    188.10  
  scan_out[3]   untimed    untimed   4839.66    100.80  
  scan_out[4]   untimed    untimed   4845.96    97.12   
  scan_out[5]   untimed    untimed   4852.33    92.78   
  scan_out[6]   untimed    untimed   4838.31    105.05  
  scan_out[7]   untimed    untimed   4843.46    100.82  
  scan_out[8]   untimed    untimed   4834.36    107.12  
  scan_out[9]   untimed    untimed   4826.99    112.55  
  scan_out[10]  untimed    untimed   4794.94    140.73  
  scan_out[11]  untimed    untimed   4729.86    201.42  
  ============  =========  ========  =========  ========
  
  Shift at FF: worst path into each endpoint, grouped by the worst path's launching and capturing clock root (ps; new = not timed with release 1.1's shift constraints)
  
  ==========  ===========  =========  =====  =========  ========  ================  ===============  =========  ========
  launch      capture      endpoints  new    new setup  new hold  new gating setup  new gating hold  all setup  all hold
  ==========  ===========  =========  =====  =========  ========  ================  ===============  =========  ========
  clk_cfg     clk_cfg      101        43     4934.19    13.84     -                 -                4932.55    13.84   
  clk_cfg     clk_fab      46         45     4858.80    13.19     -                 -                4858.80    13.19   
  clk_cfg     output port  34         0      -          -         -                 -                4895.42    41.04   
  clk_fab     clk_cfg      25         2      4851.71    5005.50   -                 -                4851.71    27.29   
  clk_fab     clk_fab      18052      12066  4910.48    9.89      -                 -                4910.48    9.58    
  clk_fab     output port  385        85     4759.54    39.48     -                 -                4659.94    37.30   
  clk_fab     tck          12         0      -          -         -                 -                4854.17    45.59   
  input port  clk_cfg      93         49     4789.37    26.00     4740.24           137.39           4727.62    26.00   
  input port  clk_fab      3177       2696   4760.29    21.42     4337.16           70.52            4337.16    21.42   
  input port  tck          19         0      -          -         -                 -                4774.00    37.73   
  tck         clk_fab      2          1      4823.45    5052.33   -                 -                4823.45    27.78   
  tck         output port  2          0      -          -         -                 -                4819.65    60.02   
  tck         tck          83         0      -          -         -                 -                4938.31    15.10   
  ==========  ===========  =========  =====  =========  ========  ================  ===============  =========  ========
  
  Scan ports at FF: worst slack of the paths from each scan input and into each scan output (ps)
  
  ============  =========  ========  =========  ========
  port          1.1 setup  1.1 hold  1.2 setup  1.2 hold
  ============  =========  ========  =========  ========
  scan_in[0]    4808.15    75.96     4812.36    71.72   
  scan_in[1]    untimed    untimed   4853.12    31.14   
  scan_in[2]    untimed    untimed   4851.39    33.57   
  scan_in[3]    untimed    untimed   4813.39    70.38   
  scan_in[4]    untimed    untimed   4832.92    50.85   
  scan_in[5]    untimed    untimed   4833.62    52.13   
  scan_in[6]    untimed    untimed   4838.67    47.52   
  scan_in[7]    untimed    untimed   4833.70    52.09   
  scan_in[8]    untimed    untimed   4835.75    48.83   
  scan_in[9]    untimed    untimed   4827.50    55.62   
  scan_in[10]   untimed    untimed   4826.70    56.63   
  scan_in[11]   untimed    untimed   4830.05    50.75   
  scan_out[0]   untimed    untimed   4842.59    101.94  
  scan_out[1]   untimed    untimed   4833.79    110.02  
  scan_out[2]   4851.44    93.61     4847.23    97.85   
  scan_out[3]   untimed    untimed   4908.75    43.14   
  scan_out[4]   untimed    untimed   4911.25    41.61   
  scan_out[5]   untimed    untimed   4913.68    39.48   
  scan_out[6]   untimed    untimed   4904.28    47.46   
  scan_out[7]   untimed    untimed   4906.74    45.64   
  scan_out[8]   untimed    untimed   4902.69    49.16   
  scan_out[9]   untimed    untimed   4895.83    55.07   
  scan_out[10]  untimed    untimed   4868.95    80.15   
  scan_out[11]  untimed    untimed   4796.15    145.34  
  ============  =========  ========  =========  ========
  
  Before and after: endpoints timed and worst slack (ps)
  
  ======  =====  =============  =========  =============  =========  ==========
  corner  check  1.1 endpoints  1.1 worst  1.2 endpoints  1.2 worst  1.2 misses
  ======  =====  =============  =========  =============  =========  ==========
  SS      setup  6690           4467.53    21677          4057.33    0         
  SS      hold   6690           28.87      21677          22.75      0         
  FF      setup  6690           4664.14    21677          4337.16    0         
  FF      hold   6690           11.41      21677          9.58       0         
  ======  =====  =============  =========  =============  =========  ==========
  
  SHIFT LISTING: no miss

Result
------

No shift endpoint misses at SS or FF with the corrected constraints: worst setup +4,057.33 ps at SS (a gate's SE
from the ``scan_en`` budget, pessimistic for a pin the tester holds static), worst hold +22.75 ps at SS and
+9.58 ps at FF. Between the trees the worst new hold is +72.49 ps at SS and +13.19 ps at FF (clk_cfg to
clk_fab); the functional D pins of the crossing registers all hold. So:

* no shift-only hold exception is written (DR-32): no D-pin crossing misses;
* no hold step is added (DR-31): nothing misses;
* all 12 scan outputs and all 12 scan inputs are timed (1.1's file: ``scan_out[2]`` and ``scan_in[0]`` only).

The scan port budgets count from the mean arrival of every register: in the project's session at SS 332.12 ps
(reference ``u_regfile.g_region[4].limit_high[16]``), where release 1.1's file gave 334.09 ps over the ungated
registers (reference ``g_bank[3].u_bank.cmp_entry[59]``); at FF 195.14 ps against 199.32 ps.
