set output [lindex $argv 0]
set top [lindex $argv 1]
set wrapper [lindex $argv 2]
set files [lrange $argv 3 end]

set_thread_count 1
set_flatten_separator /

# the wrapper stays a module, so that its instances and their registers can
# be found by name; parameters give it variants such as mpc_sync2__16e21e03
set_keep_hierarchy $wrapper
read_rtl -top $top -ignore_assertions {*}$files
link_design

set instances {}
foreach cell [get_cells -quiet -hierarchical -filter "is_hierarchical == true"] {
  if {[regexp "^${wrapper}(__\[0-9a-f\]+)?\$" [get_property $cell ref_name]]} {
    lappend instances [get_full_name $cell]
  }
}

# registers under their source names, without the tag of their kind
proc source_name {cell} {
  regsub {\$[^/]*$} [get_full_name $cell] {} name
  return $name
}

set handle [open $output.new w]
puts $handle "# instances of $wrapper in $top, and each register in them with the register that drives its data input"
foreach instance [lsort $instances] {
  puts $handle "instance\t$instance"
}
set registers [all_registers -cells]
set known [dict create]
foreach register $registers {
  dict set known [get_full_name $register] 1
}
foreach register $registers {
  set name [source_name $register]
  set instance [file dirname $name]
  if {[lsearch -exact $instances $instance] < 0} {
    continue
  }
  set driver -
  foreach pin [get_pins -of_objects $register -filter "name == D"] {
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
      if {[$other is_driver]} {
        set cell [$other instance]
        set driver [expr {[dict exists $known [get_full_name $cell]] ? [source_name $cell] : [get_full_name $cell]}]
      }
    }
  }
  puts $handle "register\t$instance\t$name\t$driver"
}
close $handle
file rename -force $output.new $output
