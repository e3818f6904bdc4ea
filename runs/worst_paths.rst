Worst paths by mode and corner (s2)
===================================

The worst path other than recovery and removal of each report that sign-off
wrote for run ``s2`` (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``). Slack is in ns. Written by ``scripts/worst_paths.py``.

===== ====== ===== ===== ======= ============================================ =================================================
mode  corner check group slack   startpoint                                   endpoint
===== ====== ===== ===== ======= ============================================ =================================================
func  slow   setup clk   +0.036  ``combiner.antenna_done[1]$_DFF_PN0_``       ``mac_array.group[1].unit[1].cmac.xs[7]$_DFF_P_``
func  slow   hold  clk   +0.213  ``lane[5].ring.read_pointer[4]$_DFFE_PN0P_`` ``lane[5].ring.ram.macro``
func  typ    setup clk   +1.737  ``ant_valid[0]``                             ``lane[0].frame_detect.frame_start$_DFF_PN0_``
func  typ    hold  clk   +0.115  ``scan_in[2]``                               ``combiner.group[2].lane_i[19]$_DFF_P_``
func  fast   setup clk   +2.521  ``ant_valid[0]``                             ``lane[0].frame_detect.frame_start$_DFF_PN0_``
func  fast   hold  clk   +0.033  ``scan_in[2]``                               ``combiner.group[2].lane_i[19]$_DFF_P_``
shift slow   setup hclk  +19.346 ``ahb_hrdata[31]$_DFFE_PN0P_``               ``scan_lockup_0``
shift slow   hold  clk   +0.253  ``scan_in[2]``                               ``combiner.group[2].lane_i[19]$_DFF_P_``
shift typ    setup hclk  +19.491 ``ahb_hrdata[31]$_DFFE_PN0P_``               ``scan_lockup_0``
shift typ    hold  clk   +0.115  ``scan_in[2]``                               ``combiner.group[2].lane_i[19]$_DFF_P_``
shift fast   setup hclk  +19.558 ``ahb_hrdata[31]$_DFFE_PN0P_``               ``scan_lockup_0``
shift fast   hold  clk   +0.033  ``scan_in[2]``                               ``combiner.group[2].lane_i[19]$_DFF_P_``
===== ====== ===== ===== ======= ============================================ =================================================
