r03: trial clock tree
=====================

``make cts`` on the first placement (commit 76f5ad7) placed the core controller at the centre of its 9,650 sinks, fed it by one trunk buffer from the port, swapped the RTL clock gates to SLVT, built the tree on M5 and M6 with the macros' clock pins held out and then hung on the nearest leaf nets. ``scripts/clock_report.tcl`` measured it with placement parasitics:

.. code-block:: text

   corner mode     domain   clock              sinks  insertion    skew
   SS     func     clk_core clk_core            9639      507.1   161.3 insertion over skew over
   SS     func     clk_smp  clk_smp              679      364.4    30.4 insertion over
   SS     capture  clk_core clk_core_capture    9639      507.3   161.3 insertion over skew over
   SS     capture  clk_smp  clk_smp_capture      679      364.6    30.4 insertion over
   FF     func     clk_core clk_core            9639      356.2   131.1 insertion over skew over
   FF     func     clk_smp  clk_smp              679      218.7    26.1
   CLOCK REPORT FAIL

Both budgets are missed (350 ps and 80 ps). The port, the trunk buffer and the controller take about 125 ps against 105 planned. Below them, the builder balances every branch to the deepest gated one. The largest gated groups hang off one gate each (the snapshot, 1,408 flops, and the grant register, 512 flops along the east edge), so the ungated registers get about five delay buffers (110 ps) on top of six buffer levels. The latest sinks are the history banks' clock pins. Setup after the tree, before any repair, is -22.7 ps.

The fix that follows from this is in the RTL: every large gated group is split into local gates of about 64 flops, so each gate stands one level above its registers as the plan intends.

Cell counts on the tree database (``scripts/buffer_count.tcl``, ``scripts/vt_share.tcl``): 725 port buffers, 2,099 placement buffers, 56 from repair_design, 1,221 tree buffers and 312 tree inverters, 28 ties; SLVT 24.3% of 56,708 cells.
