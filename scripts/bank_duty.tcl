# Register banks for the duty count
yosys -import

set root $::env(BANK_DUTY_ROOT)
set out $::env(BANK_DUTY_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the kit cells and SRAMs as black boxes
read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

# Elaborate the top with its hierarchy, one module for each instance
set sources [concat [lsort [glob $root/rtl/common/*.sv]] [lsort [glob $root/rtl/lane/*.sv]] [lsort [glob $root/rtl/top/*.sv]]]
read_slang --keep-hierarchy --top gpc_top {*}$sources
hierarchy -check -top gpc_top

# Find each register's clock and load enable. Sync resets stay in the D logic (-nosdff), so a
# reset that loads the register counts toward its enable, as it would for a clock gate.
yosys proc
opt -nosdff
memory -nomap
memory_map
opt -nosdff
opt_expr -mux_bool
opt_dff -nosdff
opt_clean
yosys rename -enumerate -pattern bank_% t:\$dff t:\$adff t:\$dffe t:\$adffe
tee -o $out/flops.txt stat
write_json $out/design.json

# Stop on any storage the probes do not cover
select -assert-none t:\$*dff* t:\$*dlatch* %u t:\$sr %u t:\$mem* %u t:\$_* %u t:\$dff %d t:\$adff %d t:\$dffe %d t:\$adffe %d

# Attach a counter to every register and write the netlist for the bench
techmap -max_iter 1 -map $root/scripts/bank_duty_wrap.v t:\$dff t:\$adff t:\$dffe t:\$adffe
bwmuxmap
bmuxmap
demuxmap
write_verilog -noattr $out/design_probed.v
