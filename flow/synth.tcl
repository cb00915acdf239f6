# Bettong-FEC synthesis

yosys -import

set design bettong_fec
set platform_dir $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
set lib_dir $flow_dir/lib
file mkdir $report_dir $lib_dir

# Unpack LVT slow-corner views
set kit_lib_dir $platform_dir/lib/NLDM
set logic_libs {}
foreach name {
    asap7sc7p5t_AO_LVT_SS_nldm_211120
    asap7sc7p5t_INVBUF_LVT_SS_nldm_220122
    asap7sc7p5t_OA_LVT_SS_nldm_211120
    asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120
} {
    exec gzip -dc $kit_lib_dir/$name.lib.gz > $lib_dir/$name.lib
    lappend logic_libs $lib_dir/$name.lib
}
set seq_lib $kit_lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_lib $kit_lib_dir/fakeregfile_64x64.lib

# Read kit cells and the SRAM as black boxes
foreach lib [concat $logic_libs [list $seq_lib $macro_lib]] {
    read_liberty -lib $lib
}

# Read RTL
set rtl_files $::env(RTL_FILES)
puts "reading [llength $rtl_files] RTL files"
read_slang --top $design --keep-hierarchy {*}$rtl_files
hierarchy -check -top $design

# Cells barred from mapping
# DFFHQx4 has Q but no scan twin, and the *xp* and *x1p* sizes crowd the
# lower metals, as in the platform's own flow.
set dont_use {DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L *x1p*_ASAP7_75t_L *xp*_ASAP7_75t_L}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

# Write the driver and load that ABC sizes against
set abc_constraints $flow_dir/abc.constr
set file [open $abc_constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file

set liberty_args {}
foreach lib $logic_libs {
    lappend liberty_args -liberty $lib
}

# Map one design to cells
# Adders stay generic so that ABC maps them for delay at the 1000 ps target.
proc map_to_cells {} {
    global seq_lib dont_use_args liberty_args abc_constraints
    synth -run coarse: -noabc
    opt_clean -purge
    splitnets -driver
    yosys rename -wire -suffix _reg {t:$_*DFF*}
    dfflibmap -liberty $seq_lib {*}$dont_use_args
    opt -undriven
    abc -D 1000 {*}$liberty_args {*}$dont_use_args -constr $abc_constraints
    opt_clean -purge
}

# Convert processes
yosys proc

# Map register arrays to flops
# Arrays are mapped here, one word at a time, so that every flop keeps the
# name of its RTL element (first_locator[1][2]). Left to synth, memory_share
# and opt_mem_widen join neighbouring words into one wide word, and its flops
# are then all named after the first (first_locator[0][10]).
memory_collect
memory_map

# Keep registers marked in the RTL
# opt_merge joins registers with equal inputs, which would undo fanout copies
# such as the solver's discrepancy registers. A register whose RTL signal has
# the keep attribute is therefore kept as its own cell.
yosys setattr -set keep 1 {w:*} {a:keep} %i {%ci1:+$dff[Q]} {t:$dff} %i

# Elaborate
synth -top $design -run :coarse
design -save elaborated

# Report cells per unit before flattening
puts "mapping by unit for the hierarchy report"
map_to_cells
tee -q -o $report_dir/synth_hier.txt stat -liberty $seq_lib {*}$liberty_args -liberty $macro_lib

# Flatten and map
puts "mapping the flat design"
design -load elaborated
flatten
opt -fast
map_to_cells

# Tie constants and split buses
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
setundef -zero
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Check and report
check -assert
tee -q -o $report_dir/synth_stat.txt stat -liberty $seq_lib {*}$liberty_args -liberty $macro_lib

write_verilog -noattr -noexpr -nohex -nodec $flow_dir/1_synth.v
puts "wrote $flow_dir/1_synth.v"
