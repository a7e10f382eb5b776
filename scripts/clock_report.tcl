# Clock arrivals of a database after the tree, one corner a run
# Usage (project root): CLOCK_ODB=... [CLOCK_CORNER=slow|typ|fast] [CLOCK_SDC=...] [CLOCK_SPEF=...] openroad -threads 4 -no_init -exit scripts/clock_report.tcl

proc stop {message} {
  puts "Clock: verdict FAIL, $message"
  exit 1
}

proc percentile {sorted fraction} {
  set index [expr {int(ceil($fraction * [llength $sorted])) - 1}]
  return [lindex $sorted [expr {max(0, $index)}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Midway between early and late arrival, so the derates cancel
proc arrival {pin edge} {
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  if {![string is double -strict $late] || ![string is double -strict $early]
      || abs($late) > 1e6 || abs($early) > 1e6} {
    stop "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2.0}]
}

proc main {} {
  global env

  # Inputs
  foreach name {CLOCK_ODB PDK_ROOT FLOW_HOME} {
    if {![info exists env($name)] || $env($name) eq ""} {
      stop "$name is not set"
    }
  }
  set corner [expr {[info exists env(CLOCK_CORNER)] ? $env(CLOCK_CORNER) : "slow"}]
  set sdc [expr {[info exists env(CLOCK_SDC)] ? $env(CLOCK_SDC) : "flow/constraints/func.sdc"}]
  if {![file exists $env(CLOCK_ODB)]} {
    stop "cannot find $env(CLOCK_ODB)"
  }
  if {![file exists $sdc]} {
    stop "cannot find $sdc"
  }
  if {![info exists env(SIGNOFF_SDC_TCL)] || $env(SIGNOFF_SDC_TCL) eq ""} {
    set signoff [auto_execok signoff]
    if {$signoff eq ""} {
      stop "SIGNOFF_SDC_TCL is not set and signoff is not on the path"
    }
    set env(SIGNOFF_SDC_TCL) [file normalize [file dirname [file normalize [file readlink [lindex $signoff 0]]]]/../sdc.tcl]
  }

  # Liberty of the one corner
  # With two corners loaded the arrival properties give the worse of the two,
  # so each run reads exactly one.
  set cells $env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set srams $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  switch -- $corner {
    slow {
      set libraries [list $cells/sg13g2_stdcell_slow_1p08V_125C.lib]
      set sram_suffix slow_1p08V_125C
    }
    typ {
      set libraries [list $cells/sg13g2_stdcell_typ_1p20V_25C.lib]
      set sram_suffix typ_1p20V_25C
    }
    fast {
      set libraries [list $cells/sg13g2_stdcell_fast_1p32V_m40C.lib]
      set sram_suffix fast_1p32V_m55C
    }
    default {
      stop "CLOCK_CORNER must be slow, typ or fast, not $corner"
    }
  }
  foreach size {256x64 512x64 512x16 64x64} {
    lappend libraries $srams/RM_IHPSG13_1P_${size}_c2_bm_bist_${sram_suffix}.lib
  }
  define_corners $corner
  foreach library $libraries {
    if {![file exists $library]} {
      stop "cannot find $library"
    }
    read_liberty -corner $corner $library
  }
  read_db $env(CLOCK_ODB)
  set block [ord::get_db_block]

  # Parasitics
  # Extracted parasitics of the corner where given (CLOCK_SPEF), else estimates
  source $env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  if {[info exists env(CLOCK_SPEF)] && $env(CLOCK_SPEF) ne ""} {
    if {![file exists $env(CLOCK_SPEF)]} {
      stop "cannot find $env(CLOCK_SPEF)"
    }
    read_spef -corner $corner $env(CLOCK_SPEF)
    set parasitics "extracted ([file tail $env(CLOCK_SPEF)])"
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global_routing"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }

  # Constraints with propagated clocks
  set ::clock_tree_built 1
  read_sdc $sdc
  set mode [expr {[info exists ::pianette_mode] ? $::pianette_mode : [file rootname [file tail $sdc]]}]
  puts "Clock: [file tail $env(CLOCK_ODB)], $corner corner, mode $mode, parasitics $parasitics"

  # Registers by clock
  # Macros are kept apart from the flip-flops, and the lockup latches (level
  # sensitive) are left out of both.
  set macro_masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} {
        lappend macro_masters [$master getName]
      }
    }
  }
  set clock_names {clk reg_clk}
  foreach clock_name $clock_names {
    if {[llength [get_clocks -quiet $clock_name]] == 0} {
      stop "$sdc defines no clock $clock_name"
    }
    dict set registers $clock_name {}
    dict set waveform $clock_name [[lindex [get_clocks $clock_name] 0] time rise]
  }
  set sram_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      stop "[get_full_name $pin] is clocked by [llength $clocks] clocks"
    }
    set clock_name [get_name [lindex $clocks 0]]
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $macro_masters} {
      lappend sram_pins [list [get_full_name $cell] $pin $clock_name]
      continue
    }
    if {![dict exists $registers $clock_name]} {
      stop "[get_full_name $pin] is clocked by $clock_name"
    }
    dict lappend registers $clock_name $pin
    dict set instance_pin [get_full_name $cell] $pin
    dict set register_clock [sta::sta_to_db_pin $pin] $clock_name
  }

  # Tree present
  # Every register must be reached from its clock port through at least one
  # buffer or inverter. Before the tree the port net, or the test clock mux
  # output for reg_clk, drives the registers directly.
  set sequential {}
  foreach cell [all_registers -cells] {
    dict set sequential [sta::sta_to_db_inst $cell] 1
  }
  set is_buffer {}
  dict for {clock_name pins} $registers {
    set port [$block findBTerm $clock_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      stop "no net on port $clock_name"
    }
    set visited {}
    set queue [list [list [$port getNet] 0]]
    set unbuffered 0
    set buffers 0
    while {[llength $queue]} {
      set queue [lassign $queue item]
      lassign $item net buffered
      if {[dict exists $visited $net]} continue
      dict set visited $net 1
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        if {[dict exists $register_clock $iterm]} {
          if {!$buffered && [dict get $register_clock $iterm] eq $clock_name} {
            incr unbuffered
          }
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $sequential $inst]} continue
        set master [[$inst getMaster] getName]
        if {![dict exists $is_buffer $master]} {
          set liberty_cell [sta::find_liberty_cell $master]
          dict set is_buffer $master [expr {$liberty_cell ne "NULL" && $liberty_cell ne ""
            && ([get_property $liberty_cell is_buffer] || [get_property $liberty_cell is_inverter])}]
        }
        set through [expr {$buffered || [dict get $is_buffer $master]}]
        if {[dict get $is_buffer $master]} {
          incr buffers
        }
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $through]
          }
        }
      }
    }
    if {$unbuffered > 0 || $buffers == 0} {
      stop "no clock tree on $clock_name: $unbuffered of [llength $pins] registers are fed without a buffer, $buffers tree buffers"
    }
    puts "Clock: $clock_name tree has $buffers buffers and inverters ahead of [llength $pins] registers"
  }

  # Insertion delay per clock
  foreach clock_name $clock_names {
    set pins [dict get $registers $clock_name]
    if {[llength $pins] == 0} {
      stop "no registers on $clock_name"
    }
    set edge_time [dict get $waveform $clock_name]
    set times {}
    foreach pin $pins {
      set time [expr {[arrival $pin rise] - $edge_time}]
      lappend times $time
      dict set arrivals $pin $time
    }
    set sorted [lsort -real $times]
    set register_mean [mean $times]
    dict set means $clock_name $register_mean
    set minimum [lindex $sorted 0]
    set maximum [lindex $sorted end]
    puts [format "Clock: %s %s %d registers, insertion delay min %.3f mean %.3f 1%% %.3f 99%% %.3f max %.3f ns, spread %.3f ns" \
      $clock_name $corner [llength $pins] $minimum $register_mean [percentile $sorted 0.01] \
      [percentile $sorted 0.99] $maximum [expr {$maximum - $minimum}]]
  }

  # SRAM advance on the mean register arrival
  # The window of 0.4 to 0.6 ns holds at the slow corner only. An SRAM behind
  # the mean fails at either corner.
  if {[llength $sram_pins] == 0} {
    stop "no SRAM clock pins"
  }
  set behind {}
  set outside {}
  set advances {}
  foreach item [lsort -index 0 $sram_pins] {
    lassign $item name pin clock_name
    if {$clock_name ne "clk"} {
      stop "SRAM $name is clocked by $clock_name"
    }
    set register_mean [dict get $means clk]
    set time [expr {[arrival $pin rise] - [dict get $waveform clk]}]
    set advance [expr {$register_mean - $time}]
    lappend advances $advance
    set note ""
    if {$advance < 0.0} {
      set note " BEHIND"
      lappend behind [get_full_name $pin]
    } elseif {$corner eq "slow" && ($advance < 0.4 || $advance > 0.6)} {
      set note " outside 0.4 to 0.6 ns"
      lappend outside [get_full_name $pin]
    }
    puts [format "Clock: SRAM %-48s arrival %.3f ns, ahead by %.3f ns%s" \
      $name $time $advance $note]
  }
  set sorted [lsort -real $advances]
  puts [format "Clock: %d SRAMs ahead by %.3f to %.3f ns, mean %.3f ns" \
    [llength $advances] [lindex $sorted 0] [lindex $sorted end] [mean $advances]]

  # Clock-pin slew
  # Every edge-triggered clock pin, the SRAMs' included, is held to 150 ps
  # at the typical corner. The other corners are reported only.
  set slew_limit 0.150
  set slews {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      stop "no slew at [get_full_name $pin]"
    }
    lappend slews [list $slew [get_full_name $pin]]
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set over_count 0
  foreach item $slews {
    if {[lindex $item 0] > $slew_limit} {
      incr over_count
    }
  }
  puts [format "Clock: clock-pin slew max %.1f ps at %s, %d of %d pins over %.0f ps" \
    [expr {[lindex $slews 0 0] * 1000}] [lindex $slews 0 1] $over_count [llength $slews] [expr {$slew_limit * 1000}]]
  foreach item [lrange $slews 0 9] {
    puts [format "Clock:   slew %.1f ps at %s" [expr {[lindex $item 0] * 1000}] [lindex $item 1]]
  }

  # Registers at the ports
  # The capture registers of an input are the endpoints of its paths, and the
  # launch registers of an output are the startpoints of its paths. The clock
  # and reset ports are left out.
  set path_limit 1000
  set port_groups {
    clk det_* {det_valid det_data[*] det_last det_null det_ready}
    clk obj_* {obj_ready obj_valid obj_data[*] obj_last}
    clk safety_* {safety_error safety_corrected}
    reg_clk reg_* {reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}
  }
  foreach {clock_name label patterns} $port_groups {
    set register_mean [dict get $means $clock_name]
    foreach direction {input output} {
      set ports [get_ports -quiet -filter "direction==$direction" $patterns]
      if {[llength $ports] == 0} continue
      if {$direction eq "input"} {
        set role capture
        set side endpoint
        set paths [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
      } else {
        set role launch
        set side startpoint
        set paths [find_timing_paths -to $ports -path_delay max -group_path_count 100000 \
          -endpoint_path_count $path_limit]
      }
      set found {}
      set per_endpoint {}
      foreach path $paths {
        set instance [get_full_name [get_cells -of_objects [get_property $path $side]]]
        if {[dict exists $instance_pin $instance]} {
          dict set found $instance [dict get $instance_pin $instance]
        }
        dict incr per_endpoint [get_full_name [get_property $path endpoint]]
      }
      dict for {endpoint count} $per_endpoint {
        if {$count >= $path_limit} {
          stop "$endpoint has $path_limit paths or more, so its launch registers are not all found"
        }
      }
      if {[dict size $found] == 0} {
        stop "no $role registers for $direction ports $label"
      }
      set offsets {}
      dict for {instance pin} $found {
        if {![dict exists $arrivals $pin]} {
          stop "$instance at ports $label is not a $clock_name register"
        }
        lappend offsets [list [expr {[dict get $arrivals $pin] - $register_mean}] $instance]
      }
      set offsets [lsort -real -index 0 $offsets]
      set values [lmap offset $offsets {lindex $offset 0}]
      puts [format "Clock: %-9s %-6s %-7s %4d registers, %+.3f to %+.3f ns from the mean, average %+.3f ns, latest %s" \
        $label $direction $role [llength $offsets] [lindex $values 0] [lindex $values end] [mean $values] \
        [lindex $offsets end 1]]
    }
  }

  # Verdict
  if {$corner eq "typ" && $over_count > 0} {
    stop "$over_count clock pins over [expr {round($slew_limit * 1000)}] ps of slew at the typical corner"
  }
  if {[llength $behind]} {
    stop "[llength $behind] SRAMs clocked behind the mean register arrival: [join $behind {, }]"
  }
  if {[llength $outside]} {
    puts "Clock: verdict pass, $corner corner, every SRAM ahead of the mean, [llength $outside] outside 0.4 to 0.6 ns: [join $outside {, }]"
  } else {
    puts "Clock: verdict pass, $corner corner, every SRAM ahead of the mean"
  }
}

if {[catch main message]} {
  stop $message
}
exit 0
