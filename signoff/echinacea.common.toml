[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/echinacea_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/echinacea_shift.sdc"]

# The fabric releases hresetn on hclk, as AHB-Lite requires, so it has the
# register port's input budget.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 5.0]

# scan ports, idle in functional use and timed like the antenna streams
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, and scan_out is tied low in the RTL until then"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from hclk to clk, transparent while the launching clock is low"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
         "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "write data bits 23 to 20 and 31 to 28 are reserved in every register, and the slave treats SEQ and NONSEQ transfers alike"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["cdc.commit_req", "cdc.read_req"]
stages = 4
reason = "commit and read request toggles from hclk to clk, each through a four-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["cdc.commit_ack_sync.d", "cdc.read_ack_sync.d"]
stages = 2
reason = "commit and read acknowledge toggles from clk to hclk, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["bank_adapt_en", "bank_delay", "bank_gain", "bank_mu", "bank_shift",
        "lane[*].*.bank_lane_en", "lane[*].*.bank_reload", "lane[*].weight_bank.seed",
        "cdc.read_index", "cdc.read_status"]
reason = "the shadow bank and read address are held while a commit or read is busy, and clk copies them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["cdc.read_hold"]
reason = "the read hold register is loaded before the acknowledge toggles, and hclk reads it only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["sample_reset.stage"]
modes = ["func"]
reason = "the sample-domain reset is asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["cdc.fabric_reset_sync.stage"]
modes = ["func"]
reason = "the fabric reset is released to clk through a reset synchronizer; its asynchronous assertion is sampled as data by one register, fabric_reset_seen, and the request window and every other clk register take it from that register"

[[crossing]]
scheme = "reset"
from = ["cdc.sample_active"]
modes = ["func"]
reason = "the sample-domain reset state reaches hclk through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives the resets directly while the chains shift"
