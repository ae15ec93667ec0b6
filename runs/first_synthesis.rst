First synthesis and the staging depth
=====================================

The first synthesis of the full RTL at WR_STAGE_DEPTH = 1 (slow corner, LVT and
SLVT, registers kept under their RTL names) gave 118,957 cells, of which 51,477
are flops, and 45,351 um2 of area with the macros. The plan had estimated about
50,000 instances with 36,000 flops. The count by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - u_rob (with its eight bank wrappers)
     - 27,299
     - 7,945
   * - u_link0 to u_link3, each
     - 17,262
     - 8,408
   * - u_bal
     - 7,190
     - 1,085
   * - u_xbar
     - 4,445
     - 4,308
   * - u_wr_in
     - 4,083
     - 2,184
   * - u_rd_out
     - 2,147
     - 1,062
   * - top level
     - 1,829
     - 0
   * - u_split
     - 1,351
     - 334
   * - u_cmd_in
     - 822
     - 651
   * - u_ring
     - 680
     - 251
   * - u_crg
     - 63
     - 25

Of each link's 8,408 flops, 4,096 are write staging, 1,536 hold the completion
pin register, its skid entry and the crossbar register, 1,164 the two-entry
request buffer and 1,088 the per-tag state. The plan's figure had left out most of
the 512-bit pipeline registers that the port timing rules need (a pin register
and a skid entry behind every ready output, a two-entry buffer behind every
ready input) and the crossbar's two-beat skids.

Depth 2 adds 4,096 staging flops and their read multiplexers per link, about
6,000 cells each, so it moves the count further from 50,000. We therefore keep
WR_STAGE_DEPTH = 1, the setting nearer the estimate. The count stays inside the
size check's bound of 1.5 times the specification's 100,000 ceiling, but it is
2.4 times the planned instance count, and a whole sign-off run at this size is
near the machine's memory.

The synthesis estimate of the layout missed clk_core by 74 ps on
``u_rd_out`` read pointer to ``trn_rd_tlast``; placement with the pins and their
registers together met it (see placement.rst).
