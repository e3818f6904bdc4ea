Worst paths by mode and corner (d1f)
====================================

The worst path other than recovery and removal of each report that sign-off
wrote for run ``d1f`` (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``). Slack is in ns. Written by ``scripts/worst_paths.py``.

===== ====== ===== ===== ======= ================================================= ===============================================================
mode  corner check group slack   startpoint                                        endpoint
===== ====== ===== ===== ======= ================================================= ===============================================================
func  slow   setup clk   -0.066  ``combiner.antenna_done[1]$_DFF_PN0_``            ``lms_error.alternating_product.group[1].chain[0][26]$_DFF_P_``
func  slow   hold  clk   +0.272  ``lane[5].ring.read_pointer[3]$_DFFE_PN0P_``      ``lane[5].ring.ram.macro``
func  typ    setup clk   +1.631  ``ant_valid[9]``                                  ``lane[2].frame_detect.frame_start$_DFF_PN0_``
func  typ    hold  clk   +0.185  ``lane[8].weight_bank.chain.stage[2][7]$_DFF_P_`` ``cdc.weights[1159]$_DFF_PN0_``
func  fast   setup clk   +2.418  ``ant_valid[8]``                                  ``lane[11].frame_detect.frame_start$_DFF_PN0_``
func  fast   hold  clk   +0.106  ``lane[8].ring.read_pointer[8]$_DFFE_PN0P_``      ``ant_in.i_pin[64]$_DFF_PN0_``
shift slow   setup clk   +19.253 ``scan_lockup_0``                                 ``lane[1].weight_bank.chain.stage[1][31]$_DFF_P_``
shift slow   hold  clk   +0.325  ``lane[8].weight_bank.chain.stage[2][7]$_DFF_P_`` ``cdc.weights[1159]$_DFF_PN0_``
shift typ    setup clk   +19.450 ``scan_lockup_0``                                 ``lane[1].weight_bank.chain.stage[1][31]$_DFF_P_``
shift typ    hold  clk   +0.185  ``lane[8].weight_bank.chain.stage[2][7]$_DFF_P_`` ``cdc.weights[1159]$_DFF_PN0_``
shift fast   setup hclk  +19.571 ``ahb_hrdata[28]$_DFFE_PN0P_``                    ``scan_lockup_0``
shift fast   hold  clk   +0.106  ``lane[8].ring.read_pointer[8]$_DFFE_PN0P_``      ``ant_in.i_pin[64]$_DFF_PN0_``
===== ====== ===== ===== ======= ================================================= ===============================================================
