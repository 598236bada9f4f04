Trial placement at 909 ps
=========================

The first layout of the full-size netlist (``N_ORDERS`` = 10) ran through floorplan, power grid, scan swap, global
placement, chain stitching and detailed placement with timing repair, in the trial outline of 181.44 x 120.96 um. It
was timed at SS in functional mode with 5% OCV, the uncertainties and the scan flip-flops and clock gates in place.
No clock tree existed yet, so the clock pins took a planned insertion of 200 ps on ``clk_core`` and 150 ps on
``clk_fabric``, which the port budgets need. The figures are from the flow's stage reports at commit 5c4a6f9.

================  ==============  =============
Clock             WNS             TNS
================  ==============  =============
``clk_core``      0.0 ps          0.0 ps
``clk_fabric``    +261 ps         0.0 ps
================  ==============  =============

Worst slack by path class::

    path class: pixel inputs            415.1 ps  pix_valid -> u_tile_asm.capture_valid
    path class: pixel ready               0.0 ps  u_tile_asm.pix_ready -> pix_ready
    path class: line-buffer reads       604.1 ps  g_ram[5].u_lb_ram.u_macro/rd_out[1] -> read_data[1]
    path class: band statistics          93.1 ps  u_band_stats.band_sum[5][2] -> prev_order[3][1]
    path class: packer loop              89.6 ps  u_bit_packer.offset[0] -> offset[6]
    path class: staging writes          640.4 ps  u_stg_ram0.write_data_q[66] -> u_macro/wd_in[66]
    path class: output stream           298.5 ps  u_axis_out.m_axis_tdata[119] -> m_axis_tdata[119]
    path class: crossing                505.8 ps  u_out_cdc.mem[6].word[4] -> u_axis_out.beats_left[3]

The only path at zero slack is ``pix_ready``, whose budget of 291 ps from the pin edge holds the planned 200 ps of
insertion, the register, its output inverter and the port buffer (about 92 ps). It depends on the real tree, which
must stay under about 199 ps at SS. Before the placement region that holds the 46 pixel port registers within 10 um
of the west edge, ``pix_ready`` sat 31 um in and missed. The placed design has 33,404 cells (6,129 um2, 1.6% SLVT) at
45.4% utilization by the specification's definition. Hold was not checked, since there is no clock tree.
