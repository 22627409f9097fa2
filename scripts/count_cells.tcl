# Lane cell count at first synthesis
yosys -import

# Take SAMPLES from the environment, as in SAMPLES=4 yosys -c scripts/count_cells.tcl
set samples 4
if {[info exists ::env(SAMPLES)]} {
  set samples $::env(SAMPLES)
}
puts "count_cells: gpc_lane with SAMPLES = $samples"

# Read the cells and the two SRAM macros as black boxes
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $cells
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

read_slang --top gpc_lane -G SAMPLES=$samples {*}[glob rtl/common/*.sv] {*}[glob rtl/lane/*.sv]

synth -top gpc_lane -flatten
dfflibmap -liberty $cells
abc -liberty $cells
opt_clean
stat -liberty $cells

# Summarize the count, with the buffers and inverters that ABC placed
set channel [file tempfile report]
close $channel
tee -q -o $report stat -json
set channel [open $report]
set text [read $channel]
close $channel
file delete $report

if {![regexp {"design":\s*\{.*?"num_cells":\s*(\d+)} $text -> total]} {
  error "count_cells: no cell count in the statistics"
}
set buffers 0
set inverters 0
set flops 0
set macros 0
set design [lindex [regexp -inline {"design":.*} $text] 0]
foreach {match type count} [regexp -all -inline {"(\w+)":\s*(\d+)} $design] {
  if {[string match sg13g2_buf_* $type]} {
    incr buffers $count
  } elseif {[string match sg13g2_inv_* $type]} {
    incr inverters $count
  } elseif {[string match sg13g2_*df* $type]} {
    incr flops $count
  } elseif {[string match RM_IHPSG13_* $type]} {
    incr macros $count
  }
}
set logic [expr {$total - $buffers - $macros}]
puts "count_cells: SAMPLES $samples cells $total macros $macros buffers $buffers inverters $inverters flops $flops"
puts "count_cells: SAMPLES $samples cells without macros and buffers $logic"
