First synthesis and the choice of REGIONS
=========================================

The full RTL was synthesized with the project's flow settings (ORFS Yosys with
the slang front end, ``-noabc``, no adder map, LVT, RVT and SLVT libraries at
the WC corner, DFFHQx4 not used) at two values of ``REGIONS``. The counts are
the cells of ``synth_stat.txt``, macros and clock gates included, before
placement adds taps, buffers and scan.

.. list-table::
   :header-rows: 1

   * - REGIONS
     - cells
     - cell area (um2)
     - variant folder
   * - 16
     - 46,080
     - 14,042
     - ``build/flow/reports/asap7/ssf/base``
   * - 20
     - 48,024
     - 14,400 (rounded in the report)
     - ``build/flow/reports/asap7/ssf/r20``

Each region costs about 486 cells: its base and limit flops and two 40-bit
comparators on each port. The planned size is about 50,000 instances and
``REGIONS`` may lie between 8 and 20, so we set it to 20, the value nearest
50,000. Nothing else was sized to reach the count. Commands:
``make synth`` and ``make synth FLOW_VARIANT=r20 REGIONS=20``.
