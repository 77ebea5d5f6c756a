source [file join [file dirname [info script]] .. flow common.tcl]
lassign [split $::env(CHECK_STEP) :] step mode view_corner
set views $::env(CHECK_VIEWS)
set check_dir $::env(CHECK_OUT)

# tolerances in ps
# The router's timer adds a delay for inputs of one cell that switch together,
# which the sign-off's timer leaves out (up to 4 ps on a rise of an AO332 with
# two inputs on one net), and the views time the ports against one reference
# register for every corner, where sign-off picks one per corner. Together
# these came to 2.9 ps at most.
set slack_tolerance 3.0

# The model is compared with the layout one way. It is optimistic where it
# would hide a miss at the next level: a setup or hold shorter than the
# layout's, a late clock-to-output earlier, an early one later. That is held to
# 1 ps, what the interpolation of its tables and the clock-to-output arcs
# derated as one cell can explain. Pessimism only costs the core margin, but a
# large one means a wrong model, so it is held to the 3 ps by which the view
# sessions may differ from the sign-off.
set model_optimism 1.0
set model_pessimism 3.0
set optimism_sign {setup 1 hold 1 clock-to-output-late 1 clock-to-output-early -1}

set failures 0
proc result {name ok text} {
  puts [format "%-5s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc ps {seconds} {
  return [expr {1e12 * $seconds}]
}

# ports of the budgets that the timing model of each mode must carry: pattern, direction
set mode_ports {
  func {
    fetch_*     input
    retire_*    input
    flush_*     input
    fetch_ready output
    pred_*      output
  }
  shift {
    scan_in*    input
    scan_en     input
    scan_out*   output
  }
}
set port_groups {}
if {[dict exists $mode_ports $mode]} {
  set port_groups [dict get $mode_ports $mode]
}

proc group_ports {pattern direction} {
  set ports {}
  foreach port [get_ports $pattern] {
    if {[sta::port_direction $port] eq $direction} {
      lappend ports [get_full_name $port]
    }
  }
  return [lsort -dictionary $ports]
}

# The worst path at each port and clock, relative to the edge at the clock
# port: how long before the edge an input must be stable (setup) and how long
# after it it must be held (hold), and when an output changes at the latest and
# the earliest. Inputs go by the clock that captures them and outputs by the
# one that launches them, as the model's arcs do. Uncertainty is not part of
# the figures.
proc port_figures {groups} {
  set figures {}
  foreach {pattern direction} $groups {
    foreach name [group_ports $pattern $direction] {
      set port [get_ports $name]
      dict set figures $name {}
      foreach side {max min} {
        if {$direction eq "input"} {
          foreach end [find_timing_paths -from $port -path_delay $side] {
            set clock [get_name [$end target_clk]]
            set start [ps [[lindex [$end points] 0] arrival]]
            set slack [ps [$end slack]]
            if {$side eq "max"} {
              set value [expr {[ps [$end target_clk_time]] - $start - $slack}]
            } else {
              set value [expr {$start - $slack}]
            }
            if {![dict exists $figures $name $clock $side] || $value > [dict get $figures $name $clock $side]} {
              dict set figures $name $clock $side $value
            }
          }
        } else {
          foreach end [find_timing_paths -to $port -path_delay $side] {
            set clock [get_name [get_property $end startpoint_clock]]
            set value [ps [$end data_arrival_time]]
            if {![dict exists $figures $name $clock $side]
                || ($side eq "max" ? $value > [dict get $figures $name $clock $side] : $value < [dict get $figures $name $clock $side])} {
              dict set figures $name $clock $side $value
            }
          }
        }
      }
    }
  }
  return $figures
}

# figures as "port clock side ps" lines
proc write_figures {file figures} {
  set stream [open $file w]
  dict for {name clocks} $figures {
    dict for {clock sides} $clocks {
      dict for {side value} $sides {
        puts $stream [list $name $clock $side $value]
      }
    }
  }
  close $stream
}

# SDC commands of the constraints, one line each, with continued lines joined
proc sdc_commands {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set commands {}
  foreach line [split [string map [list "\\\n" " "] $text] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lappend commands [string trim $line]
  }
  return $commands
}

proc command_name {command} {
  return [lindex [split $command] 0]
}

proc write_commands {file commands} {
  set stream [open $file w]
  puts $stream [join $commands \n]
  close $stream
}

# sign-off figures as "kind mode corner ns" lines
proc signoff_slacks {} {
  set figures {}
  set stream [open $::check_dir/signoff_slack.tsv]
  foreach line [split [read $stream] \n] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
      result report 0 "unparsed line '$line' in signoff_slack.tsv"
      continue
    }
    lassign $line kind slack_mode slack_corner value
    dict set figures $kind/$slack_mode/$slack_corner [expr {1e3 * $value}]
  }
  close $stream
  return $figures
}

switch $step {
  abstract {
    foreach file [lef_files] {
      read_lef $file
    }
    read_def $::env(CHECK_DEF)
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    read_lef $views/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "no macro $design in $views/$design.lef"
    }

    # outline
    set die [$block getDieArea]
    set def_size [format "%.3f x %.3f um" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
    set lef_size [format "%.3f x %.3f um" [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
    result lef-outline [expr {$def_size eq $lef_size}] "LEF $lef_size, routed DEF $def_size"

    # pins, with shapes relative to the lower left corner of the die
    set def_pins {}
    foreach bterm [$block getBTerms] {
      set shapes {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
            [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
        }
      }
      dict set def_pins [$bterm getName] [lsort -unique $shapes]
    }
    set lef_pins {}
    foreach mterm [$master getMTerms] {
      set shapes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict set lef_pins [$mterm getName] [lsort -unique $shapes]
    }

    set missing [lmap name [dict keys $def_pins] { if {[dict exists $lef_pins $name]} continue; set name }]
    set extra [lmap name [dict keys $lef_pins] { if {[dict exists $def_pins $name]} continue; set name }]
    result lef-pins [expr {![llength $missing] && ![llength $extra]}] \
      "[dict size $lef_pins] pins in the LEF, [dict size $def_pins] in the DEF, missing [list [lrange $missing 0 4]], extra [list [lrange $extra 0 4]]"

    set layer_faults {}
    set shape_faults {}
    dict for {name shapes} $def_pins {
      if {![dict exists $lef_pins $name]} {
        continue
      }
      set lef_shapes [dict get $lef_pins $name]
      if {[lsort -unique [lmap shape $shapes { lindex $shape 0 }]] ne [lsort -unique [lmap shape $lef_shapes { lindex $shape 0 }]]} {
        lappend layer_faults $name
      } elseif {$shapes ne $lef_shapes} {
        lappend shape_faults $name
      }
    }
    result lef-pin-layers [expr {![llength $layer_faults]}] "[llength $layer_faults] pins on other layers than in the DEF [list [lrange $layer_faults 0 4]]"
    set example ""
    if {[llength $shape_faults]} {
      set name [lindex $shape_faults 0]
      set example ", $name at [lindex [dict get $lef_pins $name] 0] against [lindex [dict get $def_pins $name] 0] (dbu)"
    }
    result lef-pin-shapes [expr {![llength $shape_faults]}] "[llength $shape_faults] pins placed or shaped unlike the DEF$example"

    # obstructions, each metal layer up to the layout's top one blocked over the whole die
    set top 0
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[scan [[$box getTechLayer] getName] M%d number] == 1} {
            set top [expr {max($top, $number)}]
          }
        }
      }
    }
    set uncovered {}
    for {set number 1} {$number <= $top} {incr number} {
      set covered 0
      foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] eq "M$number" && [$box xMin] <= 0 && [$box yMin] <= 0 \
              && [$box xMax] >= [$die dx] && [$box yMax] >= [$die dy]} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend uncovered M$number
      }
    }
    result lef-obstructions [expr {$top > 0 && ![llength $uncovered]}] \
      "M1 to M$top of the routed DEF, not blocked over the whole die: [list $uncovered]"
  }

  timing {
    foreach file [lef_files] {
      read_lef $file
    }
    foreach file [liberty_files $view_corner] {
      read_liberty $file
    }
    read_verilog $views/$design.v
    link_design $design
    set block [ord::get_db_block]

    # netlist, once
    if {$mode eq "func" && $view_corner eq $setup_corner} {
      set kit_libs [lmap file [lrange [lef_files] 1 end] { file rootname [file tail $file] }]
      set kit_cells 0
      set macros {}
      set foreign {}
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $macro_masters} {
          dict incr macros [$master getName]
        } elseif {[[$master getLib] getName] in $kit_libs && [string match *_ASAP7_75t_* [$master getName]]} {
          incr kit_cells
        } else {
          dict incr foreign [$master getName]
        }
      }
      set chains 0
      for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set ends 0
        foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
          set bterm [$block findBTerm $port]
          if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]]} {
            incr ends
          }
        }
        if {$ends == 2} {
          incr chains
        }
      }
      set macro_text [join [lmap {name count} $macros { format "%d %s" $count $name }] ", "]
      set foreign_text [expr {[dict size $foreign] ? "other cells [lrange [dict keys $foreign] 0 4]" : "no other cells"}]
      result netlist [expr {![dict size $foreign] && [dict size $macros] == [llength $macro_masters] && $chains == $scan_chains}] \
        "$kit_cells kit cells, macros $macro_text, $foreign_text, $chains of $scan_chains scan chains connected at both ports"
    }

    # parasitics
    set spef $views/${design}_$view_corner.spef
    tee -variable spef_log -quiet [list read_spef $spef]
    set spef_warnings [regexp -all -line {^\[(WARNING|ERROR)} $spef_log]
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {[regexp -all {Found (\d+) } $annotation] != 2} {
      result spef/$view_corner 0 "unparsed annotation report"
    } else {
      # Drivers of nets without loads, such as unused macro outputs, need no parasitics, and
      # neither does an output pin left without a net, such as the carry of a full adder
      # whose sum alone is used.
      set unannotated 0
      set part {}
      foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
          continue
        }
        set name [string trim $line]
        if {$name eq ""} {
          continue
        }
        set term [$block findBTerm $name]
        if {$term eq "NULL"} {
          set term [$block findITerm $name]
        }
        if {$term eq "NULL"} {
          incr unannotated
          continue
        }
        set net [$term getNet]
        if {$net eq "NULL" && $part eq ""} {
          continue
        }
        if {$net eq "NULL" || $part ne "" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          incr unannotated
        }
      }
      result spef/$view_corner [expr {$unannotated == 0 && $spef_warnings == 0}] \
        "[file tail $spef]: $unannotated loaded nets without parasitics, $spef_warnings warnings on reading"
    }

    # constraints stand alone
    set sdc $views/${design}_$mode.sdc
    set commands [sdc_commands $sdc]
    if {$view_corner eq $setup_corner} {
      set plain_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
        set_propagated_clock set_clock_groups set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
        set_multicycle_path set_case_analysis set_disable_timing set_load set_driving_cell set_input_transition
        set_timing_derate set_max_transition set_max_capacitance set_max_fanout current_design}
      set object_commands {get_ports get_pins get_clocks get_cells get_nets get_lib_cells get_lib_pins all_inputs all_outputs all_clocks current_design list}
      set foreign {}
      foreach command $commands {
        # object names in braces are taken as they stand
        regsub -all {\{[^{}]*\}} $command {} bare
        set words [regexp -all -inline {\[\s*(\w+)} $bare]
        set inner [lmap {match word} $words { set word }]
        if {[command_name $command] ni $plain_commands || [string first "\$" $bare] >= 0 \
            || [llength [lmap word $inner { if {$word in $object_commands} continue; set word }]]} {
          lappend foreign $command
        }
      }
      result sdc/$mode [expr {[llength $commands] && ![llength $foreign]}] \
        "[llength $commands] commands, [llength $foreign] other than plain SDC[expr {[llength $foreign] ? ": [string range [lindex $foreign 0] 0 80]" : ""}]"
    }

    # The ports are first timed as the Liberty was written, without input
    # drivers and uncertainty. Both are added for the slack.
    set later {}
    set first {}
    foreach command $commands {
      if {[command_name $command] in {set_driving_cell set_clock_uncertainty}} {
        lappend later $command
      } else {
        lappend first $command
      }
    }
    write_commands $check_dir/bare_${mode}_$view_corner.sdc $first
    write_commands $check_dir/drivers_${mode}_$view_corner.sdc $later
    read_sdc $check_dir/bare_${mode}_$view_corner.sdc
    set figures [port_figures $port_groups]
    write_figures $check_dir/ports_${mode}_$view_corner.tsv $figures
    read_sdc $check_dir/drivers_${mode}_$view_corner.sdc

    # slack against sign-off
    set signoff [signoff_slacks]
    foreach {kind side} {setup max hold min} {
      set key $kind/$mode/$view_corner
      set slack [ps [sta::worst_slack_cmd $side]]
      if {![dict exists $signoff $key]} {
        result $key 0 [format "views %.2f ps, no sign-off figure" $slack]
        continue
      }
      set reference [dict get $signoff $key]
      result $key [expr {abs($slack - $reference) <= $slack_tolerance}] \
        [format "views %.2f ps, sign-off %.2f ps, difference %+.2f ps (at most %.1f)" $slack $reference [expr {$slack - $reference}] $slack_tolerance]
    }
  }

  model {
    # The Liberty view stands in a wrapper of its own, as at the next level.
    read_lef [lindex [lef_files] 0]
    read_lef $views/$design.lef
    set model_name [expr {$mode eq "func" ? "${design}_$view_corner" : "${design}_${mode}_$view_corner"}]
    read_liberty $views/$model_name.lib
    set master [[ord::get_db] findMaster $design]
    set buses {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$mterm getName]
      set bit ""
      regexp {^(.*)\[(\d+)\]$} $name -> name bit
      dict lappend buses $name $bit
      dict set directions $name [string tolower [$mterm getIoType]]
    }
    set declarations {}
    set connections {}
    dict for {name bits} $buses {
      set range ""
      if {[lindex $bits 0] ne ""} {
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
      }
      lappend declarations "  [dict get $directions $name] $range$name;"
      lappend connections ".$name\($name\)"
    }
    set wrapper $check_dir/wrapper_${mode}_$view_corner.v
    set stream [open $wrapper w]
    puts $stream "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
    puts $stream [join $declarations \n]
    puts $stream "  $design u_block ([join $connections {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design ${design}_wrapper

    # The clock, output loads and design-wide derates of the views, and port
    # delays of zero. The model's delay arcs carry no derate, because the next
    # level derates them as it does any cell, while its checks already do.
    set commands [lmap command [sdc_commands $views/${design}_$mode.sdc] {
      if {[command_name $command] ni {create_clock set_propagated_clock set_load set_timing_derate}} continue
      if {[string match {*get_lib_cells*} $command]} continue
      set command
    }]
    write_commands $check_dir/model_${mode}_$view_corner.sdc $commands
    read_sdc $check_dir/model_${mode}_$view_corner.sdc
    foreach {pattern direction} $port_groups {
      set ports [get_ports [group_ports $pattern $direction]]
      if {$direction eq "input"} {
        set_input_delay 0 -clock clk $ports
      } else {
        set_output_delay 0 -clock clk $ports
      }
    }
    set model [port_figures $port_groups]
    write_figures $check_dir/model_${mode}_$view_corner.tsv $model

    # against the netlist, parasitics and constraints of the same corner
    set label [expr {$mode eq "func" ? $view_corner : "$mode/$view_corner"}]
    set layout {}
    set stream [open $check_dir/ports_${mode}_$view_corner.tsv]
    foreach line [split [read $stream] \n] {
      if {$line eq ""} {
        continue
      }
      if {[llength $line] != 4 || [lindex $line 2] ni {max min} || ![string is double -strict [lindex $line 3]]} {
        result model/$label 0 "unparsed line '$line' in ports_${mode}_$view_corner.tsv"
        continue
      }
      dict set layout {*}$line
    }
    close $stream
    foreach {pattern direction} $port_groups {
      set names [group_ports $pattern $direction]
      foreach side {max min} {
        set figure [dict get {input {max setup min hold} output {max clock-to-output-late min clock-to-output-early}} $direction $side]
        set sign [dict get $optimism_sign $figure]
        set optimism ""
        set pessimism ""
        set unmatched {}
        set untimed {}
        foreach name $names {
          set clocks {}
          foreach figures [list $layout $model] {
            if {[dict exists $figures $name]} {
              lappend clocks {*}[dict keys [dict get $figures $name]]
            }
          }
          if {![llength $clocks]} {
            lappend untimed $name
          }
          foreach clock [lsort -unique $clocks] {
            set values [lmap figures [list $layout $model] {
              expr {[dict exists $figures $name $clock $side] ? [dict get $figures $name $clock $side] : ""}
            }]
            lassign $values layout_value model_value
            set where [expr {$clock eq "clk" ? $name : "$name ($clock)"}]
            if {$layout_value eq "" || $model_value eq ""} {
              if {$layout_value ne $model_value} {
                lappend unmatched $where
              }
              continue
            }
            set ahead [expr {$sign * ($layout_value - $model_value)}]
            if {$optimism eq "" || $ahead > [lindex $optimism 0]} {
              set optimism [list $ahead $where $model_value $layout_value]
            }
            if {$pessimism eq "" || -$ahead > [lindex $pessimism 0]} {
              set pessimism [list [expr {-$ahead}] $where]
            }
          }
        }
        set ok [expr {[llength $names] && ![llength $unmatched] && ![llength $untimed] && $optimism ne ""}]
        set text "[llength $names] ports"
        if {$optimism ne ""} {
          set ok [expr {$ok && [lindex $optimism 0] <= $model_optimism && [lindex $pessimism 0] <= $model_pessimism}]
          append text [format ", optimism at most %+.2f ps at %s (Liberty %.2f ps, layout %.2f ps), pessimism at most %+.2f ps at %s (limits %.1f and %.1f)" \
            {*}$optimism {*}$pessimism $model_optimism $model_pessimism]
        }
        if {[llength $unmatched]} {
          append text ", timed on one side only: [lrange $unmatched 0 4]"
        }
        if {[llength $untimed]} {
          append text ", timed on neither side: [lrange $untimed 0 4]"
        }
        result "$figure/$label $pattern" $ok $text
      }
    }
  }

  match {
    # The reference is read through a link of another name, so that its macro
    # lands in a library of its own beside the one under test.
    set reference $::env(CHECK_REFERENCE)
    set reference_lef $check_dir/reference_$design.lef
    file delete $reference_lef
    file link -symbolic $reference_lef $reference/$design.lef
    read_lef [lindex [lef_files] 0]
    read_lef $views/$design.lef
    read_lef $reference_lef
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set masters {}
    foreach file [list $views/$design.lef $reference_lef] {
      set library [[ord::get_db] findLib [file rootname [file tail $file]]]
      set master [expr {$library eq "NULL" ? "NULL" : [$library findMaster $design]}]
      if {$master eq "NULL"} {
        error "no macro $design in $file"
      }
      lappend masters $master
    }
    set name_of_reference [file tail $reference]

    # outline
    set sizes [lmap master $masters {
      format "%.3f x %.3f um at (%.3f, %.3f)" [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] \
        {*}[lmap value [$master getOrigin] { expr {double($value) / $units} }]
    }]
    result match-outline [expr {[lindex $sizes 0] eq [lindex $sizes 1]}] "LEF [lindex $sizes 0], $name_of_reference [lindex $sizes 1]"

    # Signal pins are compared on every layer and supply pins on M7, where the
    # core grid meets them.
    set pins {}
    foreach master $masters side {test reference} {
      foreach mterm [$master getMTerms] {
        set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
        set shapes {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {!$supply || $layer eq "M7"} {
              lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
        dict set pins [expr {$supply ? "supply" : "signal"}] $side [$mterm getName] [lsort -unique $shapes]
      }
    }
    foreach kind {signal supply} {
      set test [dict get $pins $kind test]
      set golden [dict get $pins $kind reference]
      set missing [lmap name [dict keys $golden] { if {[dict exists $test $name]} continue; set name }]
      set extra [lmap name [dict keys $test] { if {[dict exists $golden $name]} continue; set name }]
      set layer_faults {}
      set shape_faults {}
      dict for {name shapes} $golden {
        if {![dict exists $test $name]} {
          continue
        }
        set test_shapes [dict get $test $name]
        if {[lsort -unique [lmap shape $shapes { lindex $shape 0 }]] ne [lsort -unique [lmap shape $test_shapes { lindex $shape 0 }]]} {
          lappend layer_faults $name
        } elseif {$shapes ne $test_shapes} {
          lappend shape_faults $name
        }
      }
      set example ""
      if {[llength $shape_faults]} {
        set name [lindex $shape_faults 0]
        set only [lmap shape [dict get $test $name] { if {$shape in [dict get $golden $name]} continue; set shape }]
        set example ", $name with [llength $only] of [llength [dict get $test $name]] shapes not in $name_of_reference, such as [list [lindex $only 0]] (dbu)"
      }
      set shape_count [tcl::mathop::+ 0 {*}[lmap shapes [dict values $golden] { llength $shapes }]]
      result match-$kind-pins [expr {[dict size $golden] && ![llength $missing] && ![llength $extra] && ![llength $layer_faults] && ![llength $shape_faults]}] \
        [format "%d pins and %d shapes in %s, missing %s, extra %s, %d on other layers, %d placed or shaped otherwise%s" \
          [dict size $golden] $shape_count $name_of_reference [list [lrange $missing 0 4]] [list [lrange $extra 0 4]] \
          [llength $layer_faults] [llength $shape_faults] $example]
    }

    # obstructions, which cover each layer in use over the whole die
    set obstructions [lmap master $masters {
      lsort [lmap box [$master getObstructions] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    }]
    set layers [lsort -unique [lmap box [lindex $obstructions 0] { lindex $box 0 }]]
    result match-obstructions [expr {[llength [lindex $obstructions 1]] && [lindex $obstructions 0] eq [lindex $obstructions 1]}] \
      [format "%d shapes on %s, %d in %s" [llength [lindex $obstructions 0]] [join $layers {, }] [llength [lindex $obstructions 1]] $name_of_reference]
  }
}
puts "views $::env(CHECK_STEP): done, $failures checks failed"
