# Hand-off views

set step $::env(VIEWS_STEP)
set work $::env(VIEWS_WORK)
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : "ss"}]
file mkdir $work
suppress_message STA 1212
puts "views: $step $corner"

# Load one corner
# The sequential views get a run-time copy without the clock gates' when condition, as in
# the shift hold repair and in sign-off, because with SE held at 1 the stock arc passes no
# rising edge and the gated registers would go untimed.
proc load_corner {work corner} {
  set copies $work/liberty_$corner
  file mkdir $copies
  foreach path $::env(VIEWS_LIBS) {
    if {[string match *SEQ* [file tail $path]]} {
      set in [open $path]
      set text [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} [read $in] ""]
      close $in
      set path $copies/[file tail $path]
      set out [open $path w]
      puts -nonewline $out $text
      close $out
    }
    read_liberty $path
  }
}

proc ps {seconds} { format %.4f [expr {$seconds * 1e12}] }

proc signal_ports {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend found [$bterm getName]
  }
  return [lsort -dictionary $found]
}

# SDC lines, with each line that ends on a single port handed to a filter
# The filter returns the lines to keep in its place.
proc filter_sdc {from to filter} {
  set in [open $from]
  set out [open $to w]
  foreach line [split [read $in] \n] {
    set port ""
    regexp {\[get_ports \{([^\}]*)\}\]$} $line -> port
    foreach kept [{*}$filter $line $port] { puts $out $kept }
  }
  close $in
  close $out
}

# Worst slack at every port and every endpoint, in ps
proc dump_slacks {path} {
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  set out [open $path w]
  foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      puts $out [join [list endpoint $side [get_full_name [$end pin]] [ps [$end slack]]] \t]
    }
    puts $out [join [list worst $side [ps [sta::worst_slack_cmd $side]]] \t]
  }
  # Mark ports that reach nothing or are held by the mode, whose vertex slack means nothing
  foreach name [signal_ports] {
    set pin [sta::find_pin $name]
    set line [list port $name [get_property [get_ports $name] direction]]
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
      lappend line unconnected unconnected
    } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
      lappend line constant constant
    } else {
      lappend line [get_property $pin slack_max] [get_property $pin slack_min]
    }
    puts $out [join $line \t]
  }
  close $out
}

# Requirements at the block's pins
# Every figure is taken from the clock's ideal edge at the driver of its port and the
# data's zero arrival at the driver of its input, as the chip's timer will see them. At an
# input it is the worst over the paths from the pin of data arrival at the check, less the
# capture clock's arrival, plus the check's own margin, for each capturing clock; at an
# output it is the latest and the earliest clocked arrival.
proc measure {out label inputs outputs} {
  sta::set_use_default_arrival_clock 1
  foreach port $inputs {
    foreach edge {rise fall} {
      foreach side {max min} {
        set worst [dict create]
        foreach end [sta::find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
                       -group_path_count 100000 -endpoint_path_count 1] {
          set clock [$end target_clk]
          if {$clock eq "NULL" || $clock eq ""} continue
          set clock [get_name $clock]
          set data [$end data_arrival_time]
          set latency [$end target_clk_delay]
          set value [expr {$side eq "max" ? $data - $latency + [$end margin] : $latency - $data + [$end margin]}]
          if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} { dict set worst $clock $value }
        }
        dict for {clock value} $worst {
          puts $out [join [list $label $port [dict get {max setup min hold} $side] $clock $edge [ps $value]] \t]
        }
      }
    }
  }
  foreach port $outputs {
    set vertex [lindex [[sta::find_pin $port] vertices] 0]
    foreach edge {rise fall} {
      foreach side {max min} {
        set worst [dict create]
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) \^} [$path tag] -> clock]} continue
          set time [$path arrival]
          if {![dict exists $worst $clock]
              || ($side eq "max" ? $time > [dict get $worst $clock] : $time < [dict get $worst $clock])} {
            dict set worst $clock $time
          }
        }
        $paths finish
        dict for {clock value} $worst {
          puts $out [join [list $label $port [dict get {max clock_to_output_late min clock_to_output_early} $side] \
                         $clock $edge [ps $value]] \t]
        }
      }
    }
  }
}

# Ports compared against the models, a few of each interface
set sample_inputs {rec_sample[0] rec_sample[127] rec_bit rec_valid trig_stop m_axis_tready
  s_axil_awaddr[0] s_axil_wdata[0] s_axil_arvalid s_axil_rready scan_in[0] scan_in[14] scan_in[15]}
set sample_outputs {m_axis_tdata[0] m_axis_tdata[127] m_axis_tvalid m_axis_tlast s_axil_awready
  s_axil_rdata[0] s_axil_rvalid cfg_irq scan_out[0] scan_out[14] scan_out[15]}

# Resolve a mode's SDC
# The project SDC picks its reference registers from the clock arrivals, so it is read with
# the routed parasitics and the tree marked as built. The parasitics are read again after
# it, since the arrivals that it asks for leave the reduced wire models of the first reading.
if {$step eq "resolve"} {
  load_corner $work $corner
  read_db $::env(VIEWS_ODB)
  read_spef $::env(VIEWS_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  read_spef $::env(VIEWS_SPEF)

  # Check the grade's core period
  set title "Goethite-EYE $::env(VIEWS_MODE) mode"
  if {[llength [get_clocks -quiet core_clk]]} {
    set period [get_property [get_clocks core_clk] period]
    if {![info exists ::env(CORE_PERIOD_PS)] || abs($period - $::env(CORE_PERIOD_PS)) > 0.5} {
      error "views: core_clk has a period of $period ps, not the grade's CORE_PERIOD_PS"
    }
    append title ", core_clk at [format %g $period] ps"
  }

  write_sdc -no_timestamp -digits 6 $::env(VIEWS_OUT).part
  set in [open $::env(VIEWS_OUT).part]
  set text [read $in]
  close $in
  set out [open $::env(VIEWS_OUT) w]
  puts $out "# $title, resolved at [string toupper $corner] on the routed database"
  puts -nonewline $out $text
  close $out
  file delete $::env(VIEWS_OUT).part
  dump_slacks $::env(VIEWS_SLACKS)
  exit
}

# Read a resolved SDC back
if {$step eq "readback"} {
  load_corner $work $corner
  read_db $::env(VIEWS_ODB)
  read_sdc $::env(VIEWS_SDC)
  read_spef $::env(VIEWS_SPEF)
  dump_slacks $::env(VIEWS_SLACKS)
  exit
}

# Time the block flat and prepare its model's constraints
# The flat figures use the resolved functional SDC as it stands, less its port budgets,
# which the model does not carry.
if {$step eq "flat"} {
  load_corner $work $corner
  read_db $::env(VIEWS_ODB)
  proc no_port_delays {line port} {
    if {[regexp {^set_(input|output)_delay } $line]} { return {} }
    return [list $line]
  }
  filter_sdc $::env(VIEWS_SDC) $work/flat_$corner.sdc no_port_delays
  read_sdc $work/flat_$corner.sdc
  read_spef $::env(VIEWS_SPEF)
  sta::worst_slack_cmd max

  # Record the slew at every input pin
  set slews [dict create]
  foreach name [signal_ports] {
    set pin [sta::find_pin $name]
    if {[get_property [get_ports $name] direction] ne "input"} continue
    dict set slews $name [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  }

  # Write the model's constraints
  # write_timing_model counts a port's driving cell into every arc from that port, and keeps
  # the wire models reduced with the port loads, so it would count an output's 5 fF twice
  # and give each input 5 fF of pin capacitance. The model is written with no load on any
  # port, and each driving cell, on the clocks and the data inputs alike, is replaced by the
  # slew that it gives at the pin in this corner.
  proc model_line {line port} {
    if {[regexp {^set_(input|output)_delay } $line]} { return {} }
    if {[regexp {^set_load } $line]} { return {} }
    if {[regexp {^set_driving_cell } $line]} {
      lassign [dict get $::slews $port] rise fall
      return [list "set_input_transition -rise $rise \[get_ports {$port}\]" \
                   "set_input_transition -fall $fall \[get_ports {$port}\]"]
    }
    return [list $line]
  }
  filter_sdc $::env(VIEWS_SDC) $work/model_$corner.sdc model_line

  # Write the boundary for timing the model
  proc boundary_line {line port} {
    if {[regexp {^(create_clock|set_propagated_clock|set_driving_cell|set_load) } $line]} { return [list $line] }
    return {}
  }
  filter_sdc $::env(VIEWS_SDC) $work/boundary.sdc boundary_line
  proc derate_line {line port} {
    if {[regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} { return [list $line] }
    return {}
  }
  filter_sdc $::env(VIEWS_SDC) $work/boundary_derates.sdc derate_line

  # Write a top level holding only the block
  set buses [dict create]
  set directions [dict create]
  foreach name [signal_ports] {
    set base $name
    set index ""
    regexp {^(.*)\[(\d+)\]$} $name -> base index
    dict lappend buses $base {*}$index
    dict set directions $base [get_property [get_ports $name] direction]
  }
  set out [open $work/wrapper.v w]
  puts $out "module goethite_eye_top ([join [dict keys $buses] {, }]);"
  dict for {name indices} $buses {
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    puts $out "  [dict get $directions $name] $range$name;"
  }
  puts $out "  goethite_eye u_block ([join [lmap name [dict keys $buses] { format .%s(%s) $name $name }] {, }]);"
  puts $out "endmodule"
  close $out

  # Measure with the block's derates and without
  foreach port $sample_inputs { set_input_delay 0 [get_ports $port] }
  set out [open $::env(VIEWS_FLAT) w]
  measure $out derated $sample_inputs $sample_outputs
  unset_timing_derate
  measure $out plain $sample_inputs $sample_outputs
  close $out
  exit
}

# Write one corner's timing model
if {$step eq "model"} {
  load_corner $work $corner
  read_db $::env(VIEWS_ODB)
  read_sdc $work/model_$corner.sdc
  read_spef $::env(VIEWS_SPEF)
  sta::worst_slack_cmd max

  # Check that no clock port is driven
  foreach name {core_clk cfg_clk rd_clk} {
    set arrival [get_property [sta::find_pin $name] arrival_max_rise]
    if {$arrival != 0} { error "views: $name arrives at $arrival ps, so its driving cell is still set" }
  }
  write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name goethite_eye $::env(VIEWS_LIB)
  exit
}

# Time the model at the block's boundary
# The model is placed alone in a top level, with the drive and loads of the block's SDC and
# propagated clocks, so that each of its clock pins sees the clock's edge as the flat block
# does. The abstract gives the block's master.
if {$step eq "model_check"} {
  read_lef $::env(VIEWS_TECH_LEF)
  read_lef $::env(VIEWS_LEF)
  foreach path $::env(VIEWS_LIBS) {
    if {[string match *INVBUF_RVT* [file tail $path]]} { read_liberty $path }
  }
  read_liberty $::env(VIEWS_LIB)
  read_verilog $work/wrapper.v
  link_design goethite_eye_top
  read_sdc $work/boundary.sdc
  foreach port $sample_inputs { set_input_delay 0 [get_ports $port] }
  set out [open $::env(VIEWS_FLAT) w]
  measure $out plain $sample_inputs $sample_outputs
  read_sdc $work/boundary_derates.sdc
  measure $out derated $sample_inputs $sample_outputs
  close $out
  exit
}

# Write the abstract and the netlists
# Physical-only masters are found as the flow's final report finds them: by their LEF
# class, or by having neither a Liberty view nor a signal pin.
if {$step eq "abstract"} {
  load_corner $work $corner
  read_db $::env(VIEWS_ODB)

  # Cover the whole outline
  # The abstract bloats each occupied layer to the bounding box of the block's shapes, which
  # stops 2 um short of the north edge, where no pin or strap lies. An obstruction on M1,
  # which the cells fill anyway, over the die area in this session widens that box to the
  # outline. The database on disk is not written.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M1] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      set signals [llength [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set mterm
      }]]
      set type [$master getType]
      if {[regexp {^(COVER|RING|PAD_SPACER|CORE_FEEDTHROUGH|CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} $type]
          || (![llength [get_lib_cells -quiet */$name]] && !$signals)} {
        lappend physical $name
      }
    }
  }
  set placed 0
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr placed
    if {[[$inst getMaster] getName] in $physical} { incr removed }
  }
  write_verilog -include_pwr_gnd $::env(VIEWS_NETLIST)
  write_verilog -remove_cells $physical $::env(VIEWS_NETLIST_NOFILL)
  puts "views: $placed instances, $removed of them physical-only ([llength $physical] masters)"

  # Compare the netlist without them to the flow's own
  proc body {path} {
    set in [open $path]
    set lines [lsearch -all -inline -not -regexp [split [read $in] \n] {^\s*//}]
    close $in
    return $lines
  }
  if {[body $::env(VIEWS_NETLIST_NOFILL)] ne [body $::env(VIEWS_FLOW_NETLIST)]} {
    error "views: [file tail $::env(VIEWS_NETLIST_NOFILL)] differs from $::env(VIEWS_FLOW_NETLIST)"
  }
  puts "views: [file tail $::env(VIEWS_NETLIST_NOFILL)] matches the flow's [file tail $::env(VIEWS_FLOW_NETLIST)]"
  exit
}

error "views: unknown VIEWS_STEP $step"
