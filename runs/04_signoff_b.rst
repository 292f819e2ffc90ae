Run B: first whole sign-off
===========================

Run B buffered every port after placement and kept a 0.1 ns hold margin in
the repair after detailed routing. The whole sign-off run (1,966 s, with the
kit's extra DRC rules) passed 27 checks. Setup was +1.068 ns at the slow
corner, hold +0.058 ns, the kit's DRC deck and LVS were clean and the static
drop was 0.14%.

It failed three:

::

   structure   constant_output  2 constant outputs not listed: s_axi_bresp[0], s_axi_rresp[0]
   structure   unread_input     20 unread inputs not listed: s_axi_araddr[0], s_axi_araddr[1], ...
   electrical  slew/func/slow   u_ram6.u_macro/A_REN 0.7686 ns (at most 0.5952)
   electrical  port_buffers     24 ports meet logic with no buffer
   record      run              runs/signoff.csv has no row for itt

The constant and unread port bits follow from the register map (address bits
1:0 are ignored, no field uses write data bits 16 to 30, and the slave only
answers OKAY or SLVERR), so they were listed with those reasons. The slew
miss is the read enable of background macro 6, at the far end of a long net
that repair had sized to the limit and no further. The 24 port buffers had
been removed by later repairs.
