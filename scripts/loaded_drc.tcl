source flow/settings.tcl

foreach name {LOADED_DEF LOADED_DRC} {
  if {![info exists ::env($name)]} {
    puts "loaded rule check: $name is not set"
    exit 1
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LOADED_DEF)
set_thread_count $thread_count
drt::check_drc -output_file $::env(LOADED_DRC)
