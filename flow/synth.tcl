# ----------------------------------------------------------------------------
# synth.tcl : hierarchical synthesis with inferred clock gates
# ----------------------------------------------------------------------------

# Synthesis maps to the first Vt alone. Repair adds the faster flavours by slack.
set ::env(DONT_USE_CELLS) "$::env(DONT_USE_CELLS) $::env(SYNTH_VT_DONT_USE)"

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

# ----------------------------------------------------------------------------
# Coarse synthesis, hierarchy kept by unit
# ----------------------------------------------------------------------------
# Constants and tied ports cross the kept hierarchy (-hieropt, opt -hier).
# The ingress ties index[0] low on the even lanes and drives marker and
# dropped from one flop, so the lanes lose those copies, as in the flat RTL.
# Without it, 36 flops that only ever hold 0 stayed in the netlist, and
# sign-off's rtl check, which reads the RTL flat, found 7 differences in
# its random runs at the sorter's group[k].index[0] (route-5). With it the
# check proves 13256 of 13256 registers' next states (runs/route-6.rst).
hierarchy -check -top $::env(DESIGN_NAME)
synth -run :fine
keep_hierarchy
synth -flatten -hieropt -run coarse:fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -hieropt -run fine: {*}$::env(SYNTH_ARGS)

chformal -remove
delete t:\$print
opt -purge -hier

# Registers keep their RTL names
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Clock gates and flops
# ----------------------------------------------------------------------------
# The gate's test enable is tied low here and joined to scan_en with the chains.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
