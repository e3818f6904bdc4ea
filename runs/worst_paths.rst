Worst paths by mode and corner (s5, s5_slip)
============================================

The worst path other than recovery and removal of each report that sign-off
wrote in run s5 (``make signoff`` of both revisions at 760405b, reports
``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of each revision's
sign-off folder). Slack is in ns. Each table was written by
``scripts/worst_paths.py`` from one revision's folder, and the two were put
under one title.

Base (s5)
---------

===== ====== ===== ===== ======= ================================================== =================================================
mode  corner check group slack   startpoint                                         endpoint
===== ====== ===== ===== ======= ================================================== =================================================
func  slow   setup clk   +0.078  ``combiner.frame_step[7]$_DFF_PN0_``               ``mac_array.group[2].unit[1].cmac.xs[7]$_DFF_P_``
func  slow   hold  clk   +0.323  ``lane[9].weight_bank.chain.stage[2][16]$_DFF_P_`` ``cdc.weights[1384]$_DFF_PN0_``
func  typ    setup clk   +1.753  ``ant_valid[9]``                                   ``lane[1].frame_detect.frame_start$_DFF_PN0_``
func  typ    hold  clk   +0.175  ``ant_in.i_pin[5]$_DFF_PN0_``                      ``lane[0].ring.ram.macro``
func  fast   setup clk   +2.513  ``ant_valid[9]``                                   ``lane[1].frame_detect.frame_start$_DFF_PN0_``
func  fast   hold  clk   +0.091  ``ant_q[95]``                                      ``ant_in.q_pin[95]$_DFF_PN0_``
shift slow   setup clk   +18.961 ``scan_lockup_0``                                  ``cdc.read_hold[26]$_DFFE_PP_``
shift slow   hold  clk   +0.323  ``lane[9].weight_bank.chain.stage[2][16]$_DFF_P_`` ``cdc.weights[1384]$_DFF_PN0_``
shift typ    setup clk   +19.269 ``scan_lockup_0``                                  ``cdc.read_hold[26]$_DFFE_PP_``
shift typ    hold  clk   +0.185  ``ant_q[95]``                                      ``ant_in.q_pin[95]$_DFF_PN0_``
shift fast   setup clk   +19.453 ``scan_lockup_0``                                  ``cdc.read_hold[26]$_DFFE_PP_``
shift fast   hold  clk   +0.091  ``ant_q[95]``                                      ``ant_in.q_pin[95]$_DFF_PN0_``
===== ====== ===== ===== ======= ================================================== =================================================

Final drop (s5_slip)
--------------------

===== ====== ===== ===== ======= ================================================== ===============================================================
mode  corner check group slack   startpoint                                         endpoint
===== ====== ===== ===== ======= ================================================== ===============================================================
func  slow   setup clk   +0.057  ``combiner.first$_DFF_PN0_``                       ``lms_error.alternating_product.group[2].chain[0][27]$_DFF_P_``
func  slow   hold  clk   +0.316  ``lane[9].weight_bank.chain.stage[1][23]$_DFF_P_`` ``cdc.weights[1391]$_DFF_PN0_``
func  typ    setup clk   +1.846  ``ant_valid[8]``                                   ``lane[8].frame_detect.frame_start$_DFF_PN0_``
func  typ    hold  clk   +0.185  ``lane[7].weight_bank.chain.stage[2][31]$_DFF_P_`` ``cdc.weights[1039]$_DFF_PN0_``
func  fast   setup clk   +2.635  ``ant_valid[2]``                                   ``lane[0].frame_detect.frame_start$_DFF_PN0_``
func  fast   hold  clk   +0.103  ``scan_in[1]``                                     ``lms_error.alternating_product.group[0].chain[7][20]$_DFF_P_``
shift slow   setup clk   +19.064 ``scan_lockup_0``                                  ``lane[0].weight_bank.way[1].high[6]$_DFF_P_``
shift slow   hold  clk   +0.316  ``lane[9].weight_bank.chain.stage[1][23]$_DFF_P_`` ``cdc.weights[1391]$_DFF_PN0_``
shift typ    setup clk   +19.357 ``scan_lockup_0``                                  ``lane[0].weight_bank.way[1].high[6]$_DFF_P_``
shift typ    hold  clk   +0.185  ``lane[7].weight_bank.chain.stage[2][31]$_DFF_P_`` ``cdc.weights[1039]$_DFF_PN0_``
shift fast   setup clk   +19.535 ``scan_lockup_0``                                  ``lane[0].weight_bank.way[1].high[6]$_DFF_P_``
shift fast   hold  clk   +0.103  ``scan_in[1]``                                     ``lms_error.alternating_product.group[0].chain[7][20]$_DFF_P_``
===== ====== ===== ===== ======= ================================================== ===============================================================
