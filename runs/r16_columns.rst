Column widths and setup repair at first placement (REGIONS 16)
===============================================================

The first placements of the full RTL (runs r16a to r16c in ``runs.csv``) set how the floorplan script sizes
its columns. All three read the placed database with each mode's sign-off SDC at the slow corner, ideal clocks,
5% OCV and placement parasitics (``make timing``). Setup is the same in func, mbist and capture, and shift has
more than 4.3 ns to spare, so the table gives one figure per run.

.. list-table::
   :header-rows: 1

   * - run
     - middle column
     - setup repair after placement
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - r16a
     - 210 um
     - no
     - -234.1
     - -44,225
     - 450
   * - r16b
     - 173 um
     - yes
     - -105.9
     - -5,180
     - 148
   * - r16c
     - 92.5 um
     - yes
     - -62.1
     - -287
     - 17

r16a sized the columns from the cell area under each unit's instance names. Flat synthesis names only the
registers, so 37,000 of 46,000 cells counted as the middle's and the middle came out 210 um wide. The
floorplan script now gives every unnamed cell the unit that most of its neighbours belong to. r16a also ran
no timing repair before clock-tree synthesis, which ORFS leaves to the CTS stage. ``flow/place_repair.tcl``
now runs setup repair after ``repair_design`` and before legalization (hold waits for the tree).

r16b spread the ends and the middle to one cell density (27%), as the architecture asks, which put bank 0's
channel 152 um from the middle. Every failing endpoint was in the walk unit, and the worst paths were wire::

     122   -80.5  u_walk.cmd_sid_q[*] -> u_walk.g_mt[*].entry_r[*]
       6  -105.9  u_regfile.strtab_base[*] -> u_walk.lk2_page[*]
      16   -23.4  wlk_arready -> u_walk.state_q[*][*]

The per-bank maintenance trackers ``u_walk.g_mt[b]`` sit beside their banks, so the command compare reached
g_mt[3] across 225 um, about 300 ps of buffers and wire. The script now counts g_mt with the banks, and sizes
the middle to 50% cell density (92.5 um) and gives the rest of the width to the two ends. The banks moved
about 40 um inward. In r16c only 17 endpoints failed, on the port wires of ``cmd_valid`` and ``wlk_arready``,
whose input buffers sat about 130 um from their pins on the west edge.

The M6 account over the data macros (``m6_tracks.txt``, r16c) leaves at least 545 free tracks after the
supply straps and the nets that cross::

    macro             M6 tracks  supply  free  crossing  left
    g_bank[0] data         1313     192  1121       576   545
    g_bank[3] data         1313     192  1121       315   806

The cost is density. The middle of r16c is at 50% before repair while the two ends hold little
(``r16c_placed.png``). Nothing here was routed, so congestion in the middle is not measured yet.

.. image:: r16c_placed.png
