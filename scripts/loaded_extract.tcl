source flow/settings.tcl

foreach name {LOADED_DEF LOADED_SPEF} {
  if {![info exists ::env($name)]} {
    puts "loaded extraction: $name is not set"
    exit 1
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LOADED_DEF)
set_thread_count $thread_count

# Every coupling is kept as such, however small, since each stand-in wire
# crosses thousands of block wires by a small amount each.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -coupling_threshold 0
write_spef $::env(LOADED_SPEF)
