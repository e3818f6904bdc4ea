Worst paths by mode and corner (base-ch)
========================================

The worst register-to-register path of each report that sign-off wrote for
run ``base-ch`` (``build/so_base/timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``), with recovery and removal left out. Slack is in ns. In
``shift`` the functional paths are timed at 40 ns, so its setup reports hold
only the 7.0 ns crossing bounds.

===== ======= ===== ===== ======== ============================================ ===================================================
mode  corner  check group slack    startpoint                                   endpoint
===== ======= ===== ===== ======== ============================================ ===================================================
func  slow    setup clk   -1.885   ``lane[0].ring.ram.write_high``              ``lane[0].ring.read_pointer[8]``
func  slow    hold  clk   -0.366   ``lane[0].ring.ram.write_high``              ``lane[8].ring.capture[30]`` (SCD)
func  typ     setup hclk  +1.047   ``ahb_haddr[3]``                             ``ahb_hrdata[5]``
func  typ     hold  clk   -0.193   ``lane[0].ring.ram.write_high``              ``lane[8].ring.capture[30]`` (SCD)
func  fast    setup hclk  +2.226   ``ahb_haddr[3]``                             ``ahb_hrdata[5]``
func  fast    hold  clk   -0.079   ``lane[10].ring.read_pointer[1]``            ``lane[8].ring.count[1]`` (SCD)
shift slow    setup bound +0.188   ``cdc.read_index[0]``                        ``cdc.read_hold[6]``
shift slow    hold  clk   -0.366   ``lane[0].ring.ram.write_high``              ``lane[8].ring.capture[30]`` (SCD)
shift typ     setup bound +2.919   ``cdc.read_index[0]``                        ``cdc.read_hold[6]``
shift typ     hold  clk   -0.193   ``lane[0].ring.ram.write_high``              ``lane[8].ring.capture[30]`` (SCD)
shift fast    setup bound +4.440   ``cdc.read_index[0]``                        ``cdc.read_hold[13]``
shift fast    hold  clk   -0.079   ``lane[10].ring.read_pointer[1]``            ``lane[8].ring.count[1]`` (SCD)
===== ======= ===== ===== ======== ============================================ ===================================================

Setup at func slow, with the clock tree's buffers left out::

   Startpoint: lane[0].ring.ram.write_high$_DFFE_PN0P_
   Endpoint: lane[0].ring.read_pointer[8]$_DFFE_PN0P_
      2   80.07  0.050  0.119  1.829 ^ clkbuf_channel_0_clk/X (sg13g2_buf_16)
                 0.039  0.005  3.296 ^ lane[0].ring.ram.write_high$_DFFE_PN0P_/CLK
      3   53.09  0.345  0.557  3.853 ^ lane[0].ring.ram.write_high$_DFFE_PN0P_/Q
      3  279.04  0.445  0.515  4.368 ^ place42342/X (sg13g2_buf_4)
      3  305.84  0.493  0.470  5.156 ^ wire48100/X (sg13g2_buf_4)
      6  518.41  0.793  0.558  6.248 ^ place42341/X (sg13g2_buf_4)
      5  354.71  2.235  1.584  8.601 ^ fanout47499/X (sg13g2_buf_1)
      8   45.96  0.310  0.698  9.299 ^ place42339/X (sg13g2_buf_1)
     ...  14 gates of the pointer update
                 0.098  0.000 11.468 v lane[0].ring.read_pointer[8]$_DFFE_PN0P_/D
      2   96.44  0.058  0.184  8.318 ^ clkbuf_channel_2_clk/X (sg13g2_buf_16)
      1   61.60  0.395  0.370  9.558 ^ lane[0].ring_gate.gate/GCLK (sg13g2_slgcp_1)
                 0.034  0.002 10.053 ^ lane[0].ring.read_pointer[8]$_DFFE_PN0P_/CLK
                               -1.885  slack (VIOLATED)

Hold at func slow::

   Startpoint: lane[0].ring.ram.write_high$_DFFE_PN0P_
   Endpoint: lane[8].ring.capture[30]$_DFF_PN0_
                 0.039  0.004  2.982 ^ lane[0].ring.ram.write_high$_DFFE_PN0P_/CLK
      3   52.73  0.282  0.484  3.467 v lane[0].ring.ram.write_high$_DFFE_PN0P_/Q
      2   69.26  0.376  0.960  4.426 v hold47578/X (sg13g2_dlygate4sd3_1)
                 0.376  0.002  4.428 v lane[8].ring.capture[30]$_DFF_PN0_/SCD
      2   30.94  0.034  0.111  1.969 ^ clkbuf_leaf_0_clk_channel_1/X (sg13g2_buf_16)
      1  377.02  2.367  1.722  3.690 ^ lane[8].ring_gate.gate/GCLK (sg13g2_slgcp_1)
                 0.113  0.017  5.144 ^ lane[8].ring.capture[30]$_DFF_PN0_/CLK
                               -0.366  slack (VIOLATED)

Lane 8's ring gate sits in channel B and its one-size gate drives 377 fF,
the wire to the root of its gated tree in channel C, with a slew of 2.4 ns.

Both worst paths start at the half-word select that synthesis shares among
the twelve rings, and the hold misses end on lane 8's capture registers,
whose gated clock crosses an SRAM row. The record of the routed run gives
the causes.

Worst paths by mode and corner (base-gate)
==========================================

The same table for run ``base-gate``, read from
``build/so_gate/timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, with
recovery and removal left out. The group ``path`` holds the 7.0 ns crossing
bounds.

===== ======= ===== ===== ======== ============================================ ===================================================
mode  corner  check group slack    startpoint                                   endpoint
===== ======= ===== ===== ======== ============================================ ===================================================
func  slow    setup clk   -1.878   ``lane[0].tapline.shift``                    ``lms_error.queue_1[38]``
func  slow    hold  clk   +0.084   ``ant_in.i_pin[36]``                         ``lane[4].ring.ram.macro``
func  typ     setup hclk  +0.988   ``ahb_haddr[2]``                             ``ahb_hrdata[0]``
func  typ     hold  clk   +0.020   ``lane[4].tapline.tap_sample[21]``           ``lane[8].tapline.flags[3]`` (SCD)
func  fast    setup hclk  +2.163   ``ahb_haddr[2]``                             ``ahb_hrdata[0]``
func  fast    hold  clk   -0.033   ``lane[4].tapline.tap_sample[21]``           ``lane[8].tapline.flags[3]`` (SCD)
shift slow    setup path  +0.328   ``cdc.read_index[0]``                        ``cdc.read_hold[14]``
shift slow    hold  clk   +0.111   ``lane[4].tapline.tap_sample[21]``           ``lane[8].tapline.flags[3]`` (SCD)
shift typ     setup path  +2.967   ``cdc.read_index[0]``                        ``cdc.read_hold[14]``
shift typ     hold  clk   +0.020   ``lane[4].tapline.tap_sample[21]``           ``lane[8].tapline.flags[3]`` (SCD)
shift fast    setup path  +4.487   ``cdc.read_index[0]``                        ``cdc.read_hold[14]``
shift fast    hold  clk   -0.033   ``lane[4].tapline.tap_sample[21]``           ``lane[8].tapline.flags[3]`` (SCD)
===== ======= ===== ===== ======== ============================================ ===================================================

``lane[0].tapline.shift`` is the sequencer's tap-line shift step, named after
one of the nets that it drives. The run record of
``base-gate`` gives the causes.
