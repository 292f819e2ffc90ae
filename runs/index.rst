Runs
====

Each row is one run of the flow that decided something. Slack figures of a
routed run are sign-off's, at the slow corner for setup and the worst of all
corners and modes for hold, with extracted parasitics. Slack of a placed run
is the flow's own, with ideal clocks and estimated wires. Area is the
standard-cell and macro area in um2, fill excluded. DRC counts the router's
markers and those of the kit's deck where it ran. The records below give the
cause and fix of each.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - P1
     - placement
     - +0.24
     - 0
     - -0.62 (ideal clocks)
     - not run
     - not run
     - 1,956,823 (synthesis)
   * - A
     - routed, GDS
     - +0.939
     - 0
     - -0.011
     - 0
     - 0 (router)
     - 2,113,568
   * - B
     - sign-off
     - +1.068
     - 0
     - +0.058
     - 0
     - 0
     - not recorded (47.8% utilization)
   * - C
     - sign-off
     - +0.721
     - 0
     - +0.042
     - 0
     - 0
     - 2,116,184 (48.0%)
   * - D11
     - sign-off
     - +0.632
     - 0
     - +0.084
     - 0
     - 0
     - 2,116,443 (48.0%)
   * - E1
     - sign-off
     - +0.089
     - 0
     - +0.084
     - 0
     - 0
     - 2,118,455
   * - E2
     - sign-off
     - +0.089
     - 0
     - +0.084
     - 0
     - 0
     - 2,118,846

   * - F
     - sign-off
     - +0.677
     - 0
     - +0.079
     - 0
     - 0
     - 2,117,342
   * - F1
     - sign-off
     - +0.490
     - 0
     - +0.080
     - 0
     - 0
     - 2,119,947
   * - F2
     - sign-off
     - +0.490
     - 0
     - +0.080
     - 0
     - 0
     - 2,120,337
   * - G-a
     - sign-off timing and clock trees
     - +1.258
     - 0
     - +0.098
     - 0
     - not run
     - not recorded
   * - G-b
     - sign-off
     - +1.276
     - 0
     - +0.073
     - 0
     - 0
     - 2,129,730 (antenna check failed)
   * - G
     - sign-off
     - +1.312
     - 0
     - +0.090
     - 0
     - 0
     - 2,128,852
   * - G1
     - sign-off
     - +1.033
     - 0
     - +0.091
     - 0
     - 0
     - 2,131,457
   * - G2
     - sign-off
     - +1.033
     - 0
     - +0.090
     - 0
     - 0
     - 2,131,848
   * - G3
     - sign-off
     - +1.033
     - 0
     - +0.090
     - 0
     - 0
     - 2,131,848
   * - X1 to X17
     - placement, tree or routing, scratch copies (record 15)
     - see record 15
     - 0
     - +0.10 (flow)
     - 0
     - not run
     - not recorded
   * - H-a
     - sign-off, stopped before DRC
     - +0.86 (flow)
     - 0
     - +0.10 (flow)
     - 0
     - 0 (router)
     - not recorded
   * - X18
     - sign-off
     - not recorded
     - 0
     - not recorded
     - 0
     - 0 on the base, 1 router marker on revision 1
     - not recorded
   * - H
     - sign-off of the power, timing, routing, placement and drop checks
     - +0.837
     - 0
     - +0.085
     - 0
     - 0 (router)
     - 2,127,589
   * - H1
     - as H
     - +0.790
     - 0
     - +0.086
     - 0
     - 0 (router)
     - 2,130,222
   * - H2
     - as H
     - +0.673
     - 0
     - +0.085
     - 0
     - 0 (router)
     - 2,130,679
   * - H3 (first)
     - as H; freeze net taken in the wrong sense, dropped (record 17)
     - +0.672
     - 0
     - +0.085
     - 0
     - 0 (router)
     - 2,130,679
   * - CD1
     - derivative, routed (flow's figures)
     - +0.52
     - 0
     - +0.10
     - 6,431
     - 0 (router)
     - not recorded
   * - CD2
     - derivative, routed (flow's figures)
     - +0.84
     - 0
     - +0.10
     - 1,061
     - 0 (router)
     - not recorded
   * - CD3
     - derivative, routed (flow's figures)
     - +0.83
     - 0
     - +0.10
     - 2,935
     - 0 (router)
     - not recorded
   * - CD4
     - derivative, routed (flow's figures)
     - +0.83
     - 0
     - +0.10
     - 50
     - 0 (router)
     - not recorded
   * - CD5
     - derivative, routed (flow's figures)
     - +0.86
     - 0
     - +0.10
     - 0
     - 0 (router)
     - not recorded
   * - CD6
     - derivative, sign-off (failed only ``record``)
     - +0.521
     - 0
     - +0.077
     - 0
     - 0
     - 2,128,308
   * - CD7
     - derivative, routed (flow's figures)
     - +0.57
     - 0
     - +0.10
     - 0
     - 0 (router)
     - not recorded
   * - CD8
     - derivative, sign-off (``runs/signoff_c.txt``)
     - +0.663
     - 0
     - +0.081
     - 0
     - 0
     - 2,130,316
   * - FA1
     - fast grade, routed (flow's figures)
     - -0.02
     - -0.03
     - +0.10
     - 0
     - 0 (router)
     - not recorded
   * - FA2
     - fast grade, sign-off (all checks but the record)
     - +0.344
     - 0
     - +0.100
     - 0
     - 0
     - not recorded
   * - FA3
     - fast grade, routed (flow's figures)
     - +0.25
     - 0
     - +0.10
     - 0
     - 0 (router)
     - not recorded
   * - FA4
     - fast grade, routed (flow's figures)
     - +0.72
     - 0
     - +0.10
     - 0
     - 0 (router)
     - not recorded
   * - FA5
     - fast grade, routed (flow's figures)
     - +0.63
     - 0
     - +0.10
     - 0
     - 0 (router)
     - not recorded
   * - FA6
     - fast grade, sign-off of slack and power
     - +0.582
     - 0
     - +0.104
     - 0
     - 0
     - not recorded
   * - FA7
     - fast grade, sign-off (``runs/signoff_f.txt``)
     - +0.662
     - 0
     - +0.067
     - 0
     - 0
     - 2,138,918

   * - FA8
     - fast grade with the late trim, sign-off of slack, clocks and power
     - +0.662
     - 0
     - +0.067
     - 0
     - 0
     - 2,139,403
   * - T1
     - long-record derivative, packed north row, routed
     - +0.80 (flow)
     - 0
     - +0.10 (flow)
     - 0
     - 0 (router)
     - not recorded
   * - T2
     - the plan's north row, routed; SRAM clocks outside the window
     - +0.83 (flow)
     - 0
     - +0.10 (flow)
     - 0
     - 0 (router)
     - not recorded
   * - T3
     - T2's north row with T1's heights, routed
     - +0.82 (flow)
     - 0
     - +0.10 (flow)
     - 0
     - 0 (router)
     - not recorded
   * - T4
     - T1 with the late trim, routed
     - +0.80 (flow)
     - 0
     - +0.10 (flow)
     - 0
     - 0 (router)
     - not recorded
   * - T5
     - held tracker write, larger trim cell; SRAM clock out of the window
     - +0.92 (flow)
     - 0
     - +0.10 (flow)
     - 0
     - 0 (router)
     - not recorded
   * - T6
     - long-record derivative, sign-off (``runs/signoff_t.txt``)
     - +0.877
     - 0
     - +0.076
     - 0
     - 0
     - 3,146,656
   * - V
     - release 1.5's seven routed DEFs timed on the kit's current views
       (record 25): H, H1 to H3, CD8, FA8, T6
     - +0.524, +0.514, +0.416, +0.416, +0.333, +0.387, +0.563
     - 0
     - +0.032, +0.032, +0.032, +0.032, +0.042, +0.039, +0.054
     - as before
     - not run
     - as before
   * - T7, T8
     - T2 and T3 routed again with the trees' trunks held (record 26)
     - +0.79, +0.83 (flow)
     - 0
     - +0.11, +0.10 (flow)
     - as T2, T3
     - not run
     - as T2, T3
   * - KA
     - every level on the kit's views, routed (record 27): base, revisions
       1 to 3, derivative, fast grade, long record
     - +0.849, +0.788, +0.353, +0.349, +0.784, +0.378, +0.785
     - 0
     - +0.094, +0.094, +0.086, +0.086, +0.058, +0.080, +0.095
     - 0
     - 0 (sign-off on the base and long record)
     - not recorded
   * - KB
     - trunks held, revision 2's taps (record 27): base, revisions, fast
       grade
     - +0.849, +0.719, +0.719, +0.719, +0.378
     - 0
     - +0.081, +0.082, +0.069, +0.069, +0.079
     - 0
     - not run
     - not recorded
   * - K, K1 to K3, FK, TK
     - TopMetal1 tracks from the kit's LEF (run KC, record 27)
     - +0.873, +0.701, +0.701, +0.701, +0.466, +0.785
     - 0
     - +0.078, +0.078, +0.077, +0.076, +0.096, +0.095
     - 0
     - 0 (R7)
     - 2,134,881, 2,137,481, 2,138,214, 2,138,214, 2,136,037, 3,151,436
   * - CK
     - the derivative with six sinks a leaf (record 27)
     - +0.691
     - 0
     - +0.074
     - 0
     - 0 (R7)
     - 2,129,634
   * - K4
     - revision 4 in metal only on K3, a spare flop on a clock leaf and in
       scan chain 4 (record 29)
     - +0.701
     - 0
     - +0.079
     - 0
     - 0 (R8)
     - 2,138,214
   * - V1
     - the tall derivative's first plan, with the base's core margins
       (record 30)
     - +0.586
     - 0
     - +0.072
     - 0
     - not run
     - not read
   * - V16
     - the tall derivative: macro columns 20 um inside the core, a box for
       each lane, the register bus west of trajectory macro 0 (record 30)
     - +0.838
     - 0
     - +0.085
     - 0
     - 0
     - 2,141,353
   * - R1 (release 1.0)
     - sign-off of F, F1 and F2 from a fresh clone
     - +0.677, +0.490, +0.490
     - 0
     - +0.079, +0.080, +0.080
     - 0
     - 0
     - as F, F1 and F2
   * - R2 (release 1.1)
     - sign-off of G, G1, G2 and G3 from a fresh clone
     - +1.312, +1.033, +1.033, +1.033
     - 0
     - +0.090, +0.091, +0.090, +0.090
     - 0
     - 0
     - as G to G3
   * - R3 (release 1.2)
     - sign-off of H, H1, H2 and H3 from a fresh clone
     - +0.837, +0.790, +0.673, +0.672
     - 0
     - +0.085, +0.086, +0.085, +0.085
     - 0
     - 0
     - as H to H3
   * - R4 (release 1.3)
     - sign-off of H, H1, H2, H3 and CD8 from a fresh clone
     - +0.837, +0.790, +0.673, +0.672, +0.663
     - 0
     - +0.085, +0.086, +0.085, +0.085, +0.081
     - 0
     - 0
     - as H to H3 and CD8
   * - R5 (release 1.4)
     - sign-off of H, H1, H2, H3, CD8 and FA7 from a fresh clone
     - +0.837, +0.790, +0.673, +0.672, +0.663, +0.662
     - 0
     - +0.085, +0.086, +0.085, +0.085, +0.081, +0.067
     - 0
     - 0
     - as H to H3, CD8 and FA7
   * - R6 (release 1.5)
     - sign-off of H, H1, H2, H3, CD8, FA8 and T6 from a fresh clone
     - +0.837, +0.790, +0.673, +0.672, +0.663, +0.662, +0.877
     - 0
     - +0.085, +0.086, +0.085, +0.085, +0.081, +0.067, +0.076
     - 0
     - 0
     - as H to H3, CD8, FA8 and T6
   * - R7 (release 1.6)
     - sign-off of K, K1, K2, K3, CK, FK and TK from a fresh clone, on the
       kit's current views
     - +0.873, +0.701, +0.701, +0.701, +0.691, +0.466, +0.785
     - 0
     - +0.078, +0.078, +0.077, +0.076, +0.074, +0.096, +0.095
     - 0
     - 0
     - as K to K3, CK, FK and TK
   * - R8 (release 1.7)
     - sign-off of K, K1, K2, K3, K4, CK, FK and TK from a fresh clone, on
       the kit's current views
     - +0.873, +0.701, +0.701, +0.701, +0.701, +0.691, +0.466, +0.785
     - 0
     - +0.078, +0.078, +0.077, +0.076, +0.079, +0.074, +0.096, +0.095
     - 0
     - 0
     - as K to K4, CK, FK and TK
   * - R9 (release 1.8)
     - sign-off of K, K1, K2, K3, K4, CK, FK, TK and V16 from a fresh clone,
       on the kit's current views (V16 open on its power goal)
     - +0.873, +0.701, +0.701, +0.701, +0.701, +0.691, +0.466, +0.785,
       +0.838
     - 0
     - +0.078, +0.078, +0.077, +0.076, +0.079, +0.074, +0.096, +0.095,
       +0.085
     - 0
     - 0
     - as K to K4, CK, FK, TK and V16
   * - KR, K1R to K4R, CKR, FKR, TKR, V16R
     - the register bus repair in metal only on each level's routed layout
       (record 32): six spares and one gate rewired, 23 to 26 nets routed
       again
     - +0.89, +0.78, +0.78, +0.78, +0.78, +0.73, +0.48, +0.83, +0.86 (the
       flow's own)
     - 0
     - +0.10 or +0.08 (the flow's own)
     - 0
     - 0 (router), 0 antenna
     - as K to K4, CK, FK, TK and V16 (no cell added or moved)
   * - R10
     - sign-off of KR, K1R to K4R, CKR, FKR, TKR and V16R from a fresh clone
       (V16R open on its power goal; K1R and K2R in a second run)
     - +0.873, +0.701, +0.701, +0.701, +0.701, +0.690, +0.466, +0.785,
       +0.838
     - 0
     - +0.078, +0.077, +0.076, +0.076, +0.078, +0.074, +0.096, +0.095,
       +0.085
     - 0
     - 0
     - as KR to V16R

Records
-------

.. toctree::
   :maxdepth: 1

   01_synthesis_width
   02_first_placement
   03_first_route
   04_signoff_b
   05_signoff_c
   06_skew_and_chain_ends
   07_eco1_rounding
   08_eco2_turn_slip
   09_skew_and_sram_offset
   10_late_changes_on_f
   11_release_1_0
   12_spare_cells
   13_revisions_on_g
   14_release_1_1
   15_power_recovery
   16_power_on_h
   17_release_1_2
   18_derivative_outline
   19_release_1_3
   20_fast_grade
   21_release_1_4
   22_fast_grade_skew
   23_long_record
   24_release_1_5
   25_kit_views_impact
   26_tree_evening
   27_kit_views_closure
   28_release_1_6
   29_release_1_7
   30_tall_outline
   31_release_1_8
   32_register_bus_repair
