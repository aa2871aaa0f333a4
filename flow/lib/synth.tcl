# Synthesis steps shared by the kits

# Read the ordered RTL file list and the top name from the design description
proc design_files {json_path} {
  set handle [open $json_path]
  set text [read $handle]
  close $handle
  if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> list_text]} {
    error "no \"files\" list in $json_path"
  }
  set files [regexp -all -inline {"[^"]+"} $list_text]
  set files [lmap file $files { string trim $file {"} }]
  set top cleavers_cs
  regexp {"top"\s*:\s*"([^"]+)"} $text -> top
  return [list $top $files]
}

# Map one netlist, keeping the listed units as modules of their own
proc synthesize {top files options} {
  dict with options {}

  foreach lib $cell_libs { yosys read_liberty -lib $lib }
  yosys read_slang -D SYNTHESIS --keep-hierarchy --top $top {*}$parameters {*}$files
  yosys hierarchy -check -top $top

  # keep every unit so that its cells carry the unit name after the flat link
  set modules [lrange [split [string trim [yosys tee -q -s result.string ls]] "\n"] 1 end]
  foreach unit $units {
    set kept [lsearch -all -inline -regexp [lmap module $modules { string trim $module }] "^$unit\[$\]|^$unit\$"]
    if {![llength $kept]} { error "synth: no module $unit to keep" }
    yosys setattr -mod -set keep_hierarchy 1 {*}$kept
  }

  yosys synth -top $top -flatten -run :fine
  yosys synth -top $top -run fine:check {*}[concat {*}[lmap map $extra_maps {list -extra-map $map}]]
  yosys chformal -remove
  yosys delete t:\$print

  # name the registers after their RTL signals so that equivalence can match them
  yosys splitnets
  yosys rename -wire t:*DFF*
  yosys opt -purge

  set dont_use_args {}
  foreach cell $dont_use { lappend dont_use_args -dont_use $cell }
  yosys dfflibmap -liberty $map_lib {*}$dont_use_args
  yosys opt
  yosys setundef -zero

  set constraint_file [file join $work abc.constr]
  set handle [open $constraint_file w]
  puts $handle "set_driving_cell $abc_driver"
  puts $handle "set_load $abc_load"
  close $handle
  yosys abc -script $abc_script -liberty $map_lib {*}$dont_use_args -constr $constraint_file -D $period_ps

  yosys splitnets
  yosys opt_clean -purge
  yosys hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
  yosys insbuf -buf {*}$buffer
  yosys check -assert -mapped

  set liberty_args {}
  foreach lib $cell_libs { lappend liberty_args -liberty $lib }
  yosys tee -o [file join $work stat.rpt] stat -top $top {*}$liberty_args
  yosys write_verilog -noattr -noexpr -nohex -nodec $netlist
}
