# words from tools/synth.mk, as name and value pairs
array set option $argv
set top $option(top)
set out $option(out)

set_thread_count $option(threads)

# libraries, macros last
read_liberty $option(cell_lib)
foreach macro_lib $option(macro_libs) {
    read_liberty $macro_lib
}
read_lef -tech $option(tech_lef)
read_lef $option(cell_lef)
foreach macro_lef $option(macro_lefs) {
    read_lef $macro_lef
}

# clock gates are only placed through their wrapper, and scan flops come in at the floorplan
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdf*}

# registers as written, so the register-by-register checks find every one of them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
foreach box $option(blackboxes) {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$option(files)
set_reset_inputs $option(resets)

# the cell inside every tfa_clock_gate stays as placed, an always-enabled one too
set_dont_touch [get_cells -hierarchical -filter {is_hierarchical == false} *.u_gate]

read_sdc -read_dir /opt/signoff $option(sdc)

synthesize -stages $out/$top.stages

report_results > $out/$top.results.txt
report_cell_usage -flat > $out/$top.cells.txt
report_checks -path_count 10 > $out/$top.paths.txt
report_self_check > $out/$top.self_check.txt
write_register_record $out/$top.registers.tsv
write_netlist $out/$top.v
