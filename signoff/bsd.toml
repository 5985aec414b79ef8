# ----------------------------------------------------------------------------
# bsd.toml : sign-off configuration of the bsd block
# ----------------------------------------------------------------------------

include = "signoff/bsd.limits.toml"
design  = "design.json"

# About 100,000 cells and 19 SRAMs: every tool gets three times its time-out
patience = 3

# The flow variant whose layout is judged: base, eco after make eco, eco2 after make eco2, or patch after make eco-patch
[vars]
variant = "base"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/results/asap7/bsd/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/bsd/$variant/6_final.odb"
gds   = "build/flow/results/asap7/bsd/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------
# The kit's models OR a write into the old word, and the 128x64 one is empty.
# The project's models overwrite on a write.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bsd.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/bsd.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset is asserted asynchronously and passes two flops in clk and two in hclk"

[[crossing]]
scheme = "synchroniser"
from   = ["hresetn"]
to     = ["u_sync_hreset_clk.stage1"]
modes  = ["func"]
reason = "the AHB reset passes two flops into clk"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
modes  = ["func"]
reason = "AHB releases its reset on an hclk edge, so the hclk registers take it as a timed synchronous reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.request_toggle", "u_cdc.acknowledge_toggle"]
reason = "request and acknowledge toggles, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.hold_write", "u_cdc.hold_addr", "u_cdc.hold_wdata", "u_cdc.hold_bad"]
reason = "address and data are held in hclk while the request toggle is in flight and captured in clk under the synchronised toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.done_rdata", "u_cdc.done_error"]
reason = "read data and error are held in clk while the acknowledge toggle is in flight and captured in hclk under the synchronised toggle"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.error_any"]
reason = "OR of the sticky errors, a level held until cleared, through a two-flop synchroniser into hclk"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot"]
reason = "every beat is taken as a single transfer, so the burst and protection attributes are not read"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and both of the latter get a zero-wait OKAY"


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The committed abstract, timing views and constraints against the ones that
# make handoff-views has just built (make signoff builds them before the
# sign-off run). The committed views were built by make handoff-views in
# run route-11 from the patch stage's layout (variant patch); their headers
# name the run and commit 415482f. make signoff builds them again from
# variant patch of the run named by RUN_NAME in the Makefile (route-11); a
# committed file that is missing fails the check.
[[rebuilt]]
committed = "handoff/bsd.lef"
built     = "build/handoff/bsd.lef"

[[rebuilt]]
committed = "handoff/bsd_*.lib"
built     = "build/handoff/bsd_*.lib"

[[rebuilt]]
committed = "handoff/bsd_*.sdc"
built     = "build/handoff/bsd_*.sdc"
