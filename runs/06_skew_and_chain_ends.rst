Run D: core skew, scan chain ends and shift hold
================================================

Run C left three targets that sign-off does not judge: the core tree's skew
(203 ps against the plan's 150 ps), ``scan_out`` unknown after reset, and a
thin shift-mode hold margin at the fast corner (+0.042 ns).

Skew
----

Sign-off's arrivals on run C showed the early registers on branches driven
through long wires (``u_slice0`` lane 0 ``residual_r6``, ``u_slice1``
``button_r0``, from 2.033 ns) and the late ones on weak gated branches
(``u_bg.g_macro[5].part_r3``, to 2.235 ns). The flow's estimate and the
routed arrival of each register agreed poorly (correlation 0.44). Two causes
were found in the wire model. The clock wires were estimated with about
three times the resistance of the Metal4 and Metal5 wires that the router
gives the long clock nets, and the vias had 0.002 ohm in the database
against the kit's 20 ohm a cut.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Sign-off skew, slow (ps)
     - Kept
   * - D1
     - clock wires estimated on Metal4 and Metal5
     - 183
     - yes
   * - D2
     - and the kit's via resistance; the tree evened at the clock tree stage
     - 185
     - estimate yes, evening no
   * - D5
     - tree built without timing
     - 255 (SRAM offset 1.34 ns)
     - no
   * - D6
     - tree built without ``sg13g2_buf_2``
     - 277
     - no
   * - D9, D11
     - routed tree evened on the extracted routes (aim 60 ps), SRAM clock
       pins held aside so that their intended offset is not read as skew
     - 151
     - yes
   * - D10
     - as D9 with an aim of 40 ps
     - 153
     - no

The flow's own extraction reads 127 ps on D11, and sign-off's slow corner,
with maximum RC, about 25 ps more. The skew stays 1 ps over the target at
the slow corner (109 ps typical, 83 ps fast) and is on the pending list. The
next try is to even the routed tree on the slow corner's maximum RC, as
sign-off reads it.

Scan chain ends
---------------

Six chains of run C ended on data flops without reset, so ``scan_out`` was
unknown for 176 cycles after reset. The stitch now ends each chain on the
flop nearest its tail whose reset works, never a synchronizer's first
stage. The chains stay at 590 flops (seven) and 589 (one), and the
four-state simulation of the final netlist shows no unknown control output
after reset.

Shift hold
----------

The worst shift hold path is the removal check from ``core_rst_n`` into the
first stages of the AXI domain's copy of the core reset synchronizer. The
flow's fast-corner core latency was about 100 ps late with the old wire
model, so it saw the launch later than sign-off does. With the new model the
margin is +0.084 ns. A new stage repairs shift-mode timing on the routes.

Slew regression found
---------------------

D1 failed sign-off's electrical check on SRAM 6's ``A_REN`` and ``A_MEN``
(0.70 ns, at most 0.595 at slow). The net comes from ``test_mode``, which
case analysis holds constant, so no repair had seen its slew; run C had
passed it by chance. Repair at global route now runs with the case
analysis of ``test_mode`` and ``scan_en`` lifted.

Result
------

The whole sign-off run of D11 (with ``--record``) passed every check; the
record check failed only because the pending list still held a row for the
record itself.

::

   slack    setup/func/slow_1p08V_125C   0.632 ns, u_datapath.shift[2] to u_slice0...u_lane.state_r6[22]
   slack    hold/shift/fast_1p32V_m40C   0.104 ns, u_tracker.g_entry[5].x_q[17] to g_entry[4].x_q[17]/SCD
   clocks   port_skew/func/slow/core_clk 0.068 ns (at most 0.5), 0 of 355 port registers over
   ir       drop/VDD 0.150 %, drop/VSS 0.132 % (at most 3)
   drc      ran 862 KLayout rules, 0 markers
   lvs      compared 173359 instances, 39176 nets and 478 ports
   record   16 figures were written to runs/signoff.csv

.. list-table::
   :header-rows: 1

   * - Figure
     - Run C
     - Run D11
   * - Core skew, slow / typical / fast (ps)
     - 203 / 114 / 70
     - 151 / 109 / 83
   * - AXI minus core insertion, slow / typical / fast (ps)
     - +3 / -41 / -38
     - -7 / -21 / -5
   * - SRAM clock offset, slow (ns; C by the flow, D11 on sign-off parasitics)
     - 1.02
     - 1.20
   * - Setup, functional, slow (ns)
     - +0.721
     - +0.632
   * - Hold, worst (ns)
     - +0.042
     - +0.084
   * - Placed cells
     - 37,867
     - 38,255
