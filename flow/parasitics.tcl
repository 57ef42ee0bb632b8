# Parasitics of a level's final layout for the hand-off and for the level's Liberty views,
# extracted from the DEF that the GDS is streamed from

source $::env(TECH_DIR)/tech.tcl
set platform_dir $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set level_dir $::env(LEVEL_DIR)
set rules $platform_dir/rcx_patterns.rules
set view_dir $level_dir/views
file mkdir $view_dir

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $pme_sram_lefs {
  read_lef $lef
}
foreach lef [split $::env(BLOCK_LEFS)] {
  if {$lef ne ""} { read_lef $lef }
}
read_def $level_dir/final/$design.def

# The kit's rules hold a single extraction model, which serves the slow, typical and fast
# corners alike. A rules file with more models would need a corner map here.
set source [open $rules]
set models [regexp -all -line -inline {^DensityModel\s+\d+\s*$} [read $source]]
close $source
if {[llength $models] != 1} {
  error "$rules holds [llength $models] extraction models, not one"
}

# The rules hold no via resistance, so the cuts get the kit's values per cut, in ohms.
# The via table is read from the wire RC file without applying the file to the estimator.
set table [interp create]
foreach command {set_layer_rc set_wire_rc} {
  $table eval [list proc $command args {}]
}
$table eval [list source $::env(WIRE_RC_FILE)]
set pme_via_rc [$table eval {set pme_via_rc}]
interp delete $table
foreach {via resistance} $pme_via_rc {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

# The one extraction serves every corner, and its file says so by its name
set spef $view_dir/${design}_all_corners.spef
write_spef $spef.new
file rename -force $spef.new $spef
puts "parasitics: $spef"
