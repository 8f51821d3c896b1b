# Memory pin timing

# Read the design at one corner
foreach path $::env(MEMORY_TIMING_LIBS) {
  read_liberty $path
}
read_db $::env(MEMORY_TIMING_ODB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(MEMORY_TIMING_MODE).sdc
read_spef $::env(MEMORY_TIMING_SPEF)

# Split the memory pins into write, read and output sides
set groups [dict create write {} read {} output {}]
foreach inst [get_cells -filter "ref_name=~fakeregfile*" *] {
  foreach pin [get_pins -of_objects $inst] {
    set name [get_property $pin lib_pin_name]
    if {[get_property $pin direction] eq "output"} {
      dict lappend groups output $pin
    } elseif {[regexp {^(w|wdata|wmask|waddr|wen)} $name] && ![get_property [$pin liberty_port] is_clock]} {
      dict lappend groups write $pin
    } elseif {![get_property [$pin liberty_port] is_clock]} {
      dict lappend groups read $pin
    }
  }
}

# Report the worst setup and hold of each side
foreach side {write read} {
  foreach {delay word} {max setup min hold} {
    set ends [sta::find_timing_paths -to [dict get $groups $side] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      puts "memory_timing: $side pins $word has no timed path"
      continue
    }
    set end [lindex $ends 0]
    puts [format "memory_timing: %s pins %s %.1f ps at %s" $side $word [expr {[$end slack] * 1e12}] \
      [get_full_name [lindex [[$end path] pins] 0]]]
  }
}
foreach {delay word} {max setup min hold} {
  set ends [sta::find_timing_paths -through [dict get $groups output] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    puts "memory_timing: read data $word has no timed path"
    continue
  }
  set end [lindex $ends 0]
  puts [format "memory_timing: read data %s %.1f ps to %s" $word [expr {[$end slack] * 1e12}] \
    [get_full_name [lindex [[$end path] pins] 0]]]
}
