# ============================================================================
# synth.tcl: Yosys synthesis to SG13G2 standard cells
# ============================================================================

yosys -import

set design   $::env(DESIGN)
set out_dir  $::env(BUILD_DIR)
set rtl      $::env(RTL_FILES)
set period   $::env(ABC_PERIOD_PS)
source $::env(TECH_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

# Kit cells and SRAMs enter as black boxes from their Liberty
foreach lib $lib_slow {
    read_liberty -lib $lib
}

# A hardened block below this level enters as a black box from its own
# timing view, so its instances carry no parameters into the netlist.
foreach block [split [string trim $::env(HARD_BLOCKS)]] {
    read_liberty -lib $::env(BLOCK_VIEWS)/${block}_slow.lib
}

# Unpacked arrays stay registers and wires, since every memory of the design
# is an SRAM macro behind a wrapper. Inferred, an array written by continuous
# assignments becomes a memory with init ports that memory_map can't map.
read_slang --top $design -D SYNTHESIS --ignore-assertions --no-implicit-memories {*}$rtl
setattr -unset init
hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# The design is flattened, and every cell keeps its RTL instance path in its
# name, so reports and exceptions read like the source.
synth -top $design -flatten -run :fine

# Adders and compares map to Sklansky prefix trees, because the default
# ripple chains ran about 60 gates deep on the time base's wrap compare.
techmap -map +/techmap.v -map +/choices/sklansky.v
opt -full
synth -top $design -run fine:check
renames -wire

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set cell_lib [lindex $lib_slow 0]
set dont_use_args {}
foreach cell $synth_dont_use {
    lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

set constr_file $out_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell [lindex $driver_cell 0]"
puts $constr "set_load 0.02"
close $constr

abc -script $::env(FLOW_DIR)/abc.script -liberty $::env(TECH_DIR)/abc_slow.lib {*}$dont_use_args -constr $constr_file -D $period
setundef -zero
splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $::env(REPORT_DIR)/synth_check.txt check
set stat_args {}
foreach lib $lib_slow {
    lappend stat_args -liberty $lib
}
tee -o $::env(REPORT_DIR)/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
