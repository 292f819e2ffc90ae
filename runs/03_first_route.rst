Run A: first route
==================

Run A took the placed design (``GAIN_WIDTH`` 14) through the clock tree,
global and detailed routing and the GDS merge.

The SRAM clock pins were given their own branch from the west pin, and the
register trees were delayed at their root, which put the SRAM clocks 1.05 ns
ahead of the registers at the slow corner and 0.43 ns at the fast corner.
After the tree the flow read -0.29 ns setup and -0.07 ns hold, and repair
took both to +0.92 ns and +0.10 ns. Global routing had no overflow (the
fullest cell at 79%), and detailed routing left no marker and no antenna
fault.

Sign-off's timing checks (``--only slack,electrical``) then found:

::

   hold/func/fast_1p32V_m40C   -0.011 ns  scan_in[2] to u_regs.g_gain[0].value[2]/SCD
   port_buffers                103 ports meet logic with no buffer (axi_rst_n, fe_residual[*], ...)

The hold miss is a scan input that reaches a scan flop with no cell in
between, so it had no buffer to delay. Run B buffers every port.
