Run C: sign-off passed but for the run record
=============================================

Run C repaired slew and capacitance with a margin (25% slew, 20%
capacitance) at the clock tree, at global route and after detailed routing,
and kept the port buffers out of later repairs. A first try that protected
the port buffers before the placement repair made the repair tie the SRAMs'
constant pins through shared buffers, with slews up to 1.6 ns at
``u_ram2`` ``A_BM[16]``, so the buffers are protected only after it.

The whole sign-off run passed every check but the run record, which needs a
recorded row. Excerpt of the report:

::

   slack     setup/func/slow_1p08V_125C   0.7213 ns, u_datapath.shift[2] to u_slice0...u_lane.state_r6[23]
   slack     output_setup/func/slow       3.3524 ns, u_slice2.residual_r7[5] to fe_residual[101]
   slack     hold/func/fast_1p32V_m40C    0.096 ns, s_axi_wstrb[0] to u_axi.req_wstrb[0]
   clocks    port_skew/func/slow/core_clk 0.099 ns (at most 0.5), 0 of 355 port registers over
   clocks    slew/func/typ                57.4 ps (at most 150)
   electrical slew/func/slow              worst u_ram6.u_macro/A_REN 0.5163 ns (at most 0.5952)
   ir        drop/VDD 0.130 %, drop/VSS 0.144 % (at most 3)
   drc       deck: ran 862 KLayout rules, 0 markers
   lvs       top/itt: compared 172388 instances, 38789 nets and 478 ports, 0 faults
   routing   0 violations, 0 opens, 0 shorts, 0 nets above Metal5
   equiv     4719 of 4719 registers' next states proved equal to the synthesised netlist
   mutants   28 of 30 caught; control 20 of 20
   coverage  lines 100 % (624), branches 100 % (278)
   record    runs/signoff.csv has no row for itt

Figures: setup slack +0.721 ns (slow, functional), hold slack +0.042 ns
(fast, shift), clock latency 2.142 ns, power 114.2 mW, 37,867 cells without
fill.

Two targets that sign-off does not judge were missed. Its clock skew figure
for the core tree is 203 ps, against the plan's 150 ps, and the AXI tree is
111 ps earlier than the core tree at the fast corner, inside the 150 ps
bound but with little room. A four-state simulation of the final netlist
showed ``scan_out`` unknown for 176 cycles after reset, because six chains
end on data flops that have no reset. Run D addresses all three.
