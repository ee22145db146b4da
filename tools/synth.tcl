# Synthesis of one level: gatesyn tools/synth.tcl TOP OUT_DIR SDC FILE_LIST THREADS [BLACKBOX..]

lassign $argv top out_dir sdc_file file_list threads
set blackboxes [lrange $argv 5 end]
set platform $::env(PLATFORM_DIR)
set_thread_count $threads

# Libraries, slow corner
set libraries {}
foreach flavour {LVT RVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour]
    }
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty {*}$libraries

# Barred cells
#
# Every flop must have a scan twin (SDFH or SDFL) for the later swap, so the
# Q-output and set/reset flops and the latches are barred. Scan flops and
# clock gates come only from the source, and the weak xp cells follow the
# platform's own list.
set_dont_use {*DFFHQx4_* *DFFLQx4_* *DFFASRHQNx1_* *DHLx* *DLLx* *SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef
flow_source $platform/setRC.tcl

# Sources
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list_file
set options [list -top $top]
foreach folder [lsort -unique [lmap source $sources { file dirname $source }]] {
    lappend options -include $folder
}
foreach box $blackboxes { lappend options -blackbox $box }
read_rtl {*}$options {*}$sources

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# The gates of clock_gate stay even where an enable turns out constant.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $clock_gates]"
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# The reset bypass select of reset_sync stays a cell of its own, so that
# scan_mode's case analysis removes the rst_n arc in function mode.
set bypass_cells [get_cells -hierarchical -quiet -filter "ref_name =~ OA22x2*"]
puts "reset bypass cells kept: [llength $bypass_cells]"
if {[llength $bypass_cells] == 0} { error "no reset bypass cell found" }
set_dont_touch $bypass_cells

# SLVT must stay within a quarter of the cells. At the default price of 0.04
# a trial block took 38% SLVT, and at 0.15 it took 19% for 2% more cells.
set_layout_estimate -figures {leak_price 0.15}

synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/paths_end.txt
report_checks -path_count 5 > $out_dir/paths.txt
report_check_types > $out_dir/electrical.txt
report_self_check > $out_dir/self_check.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
