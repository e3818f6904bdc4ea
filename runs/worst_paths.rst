Worst paths by mode and corner (c1)
===================================

The worst path other than recovery and removal of each report that sign-off
wrote for run ``c1`` (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``). Slack is in ns. Written by ``scripts/worst_paths.py``.

===== ====== ===== ===== ======= ================= =================================
mode  corner check group slack   startpoint        endpoint
===== ====== ===== ===== ======= ================= =================================
func  slow   setup hclk  -0.973  ``ahb_haddr[2]``  ``ahb_hrdata[0]$_DFFE_PN0P_``
func  slow   hold  clk   +0.207  ``ant_valid[2]``  ``ant_in.valid_pin[2]$_DFF_PN0_``
func  typ    setup hclk  +1.136  ``ahb_haddr[2]``  ``ahb_hrdata[3]$_DFFE_PN0P_``
func  typ    hold  clk   +0.094  ``ant_valid[2]``  ``ant_in.valid_pin[2]$_DFF_PN0_``
func  fast   setup hclk  +2.283  ``ahb_haddr[2]``  ``ahb_hrdata[5]$_DFFE_PN0P_``
func  fast   hold  clk   +0.026  ``ant_valid[2]``  ``ant_in.valid_pin[2]$_DFF_PN0_``
shift slow   setup clk   +19.106 ``scan_lockup_0`` ``cdc.read_hold[26]$_DFFE_PP_``
shift slow   hold  clk   +0.207  ``ant_valid[2]``  ``ant_in.valid_pin[2]$_DFF_PN0_``
shift typ    setup clk   +19.363 ``scan_lockup_0`` ``cdc.read_hold[26]$_DFFE_PP_``
shift typ    hold  clk   +0.094  ``ant_valid[2]``  ``ant_in.valid_pin[2]$_DFF_PN0_``
shift fast   setup clk   +19.522 ``scan_lockup_0`` ``cdc.read_hold[26]$_DFFE_PP_``
shift fast   hold  clk   +0.026  ``ant_valid[2]``  ``ant_in.valid_pin[2]$_DFF_PN0_``
===== ====== ===== ===== ======= ================= =================================
