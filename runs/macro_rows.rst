Reorder macro rows
==================

Detailed routing of r3 left 35 violations, all at macro edges, and the final
report then stopped, since extraction refuses a layout with shorts::

  [WARNING RCX-0572] Net u_bal._00775_ touches metal of another net.
  [WARNING RCX-0572] Net u_rob._04315_ touches metal of another net.
  [WARNING RCX-0572] Net u_rob._04827_ touches metal of another net.
  [ERROR RCX-0577] 3 faults of the layout; no parasitics are kept.

Sign-off extracts the layout afresh, so none of its timing checks could have
run on r3. The violations fell into two groups.

.. list-table::
   :header-rows: 1

   * - violations
     - where
     - cause
   * - 27 spacing and corner spacing, M1 to M4
     - x = 170.194 to 170.208 um, between bank 0 low and bank 1 high, and between
       bank 2 low and bank 3 high
     - the second bank of each row was snapped to the next site, 14 nm from the
       first, and the two full-height obstructions stood 14 nm apart
   * - 5 spacing and 3 shorts to VSS, M4
     - y = 135.84 to 135.91 um, at the pin edge of each macro of the upper row and
       of the flow state macro
     - ``rd_out[0]`` lies 48 nm above a macro's lower edge, 24 nm from the end of
       its VSS stripe; with the rows abutted, the router could reach it only over
       the lower macro's obstruction (DRT-9934) and ran its wire onto the stripe

Both follow from the floorplan, not from routing effort, so we changed the
macro plan (r5, r6):

- The banks of a row abut exactly, with no gap between their obstructions.
- The two rows stand apart by 0.96 um, and the flow state macro stands as far
  above the affinity macro. No rows fit in the gap, so it holds only wires.

The first try (r5) used a gap of 1.08 um. That put the upper row's and the
affinity macro's M4 pins half a track off the M4 grid, and global routing found
no access to 2,167 of them (DRT-0073). A gap of 0.96 um is 20 M4 tracks.

The floorplan check that CI runs still expects the rows abutted (within
0.01 um) and every macro side flush or with 14 um of rows, so it fails the
0.96 um gap. The plan's "two abutted rows" needs to change with it.
