# Liberty model of the block against flat timing of the final layout, at one corner

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow libraries.tcl]
set helper [file join [file dirname [info script]] views_model_check.py]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set corner $::env(VIEWS_CORNER)
set check_dir $::env(VIEWS_CHECK_DIR)
set step $::env(VIEWS_CHECK_STEP)
set derates [expr {[info exists ::env(VIEWS_CHECK_DERATES)] ? $::env(VIEWS_CHECK_DERATES) : 1}]
set origin [list $::env(FLOW_DIR) $::env(VIEWS_DIR) $corner $derates]
file mkdir $check_dir

# Worst slack of every port by clock and check
# Paths from an input are split by the clock that captures them, and paths to
# an output by the clock that launches them, since the model keeps one arc for
# each clock pin. Clock ports carry no data arcs and are listed as untimed.
proc write_port_slacks {file_name} {
  set slacks [dict create]
  set untimed {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    set count [dict size $slacks]
    if {[sta::is_clock_src $pin]} {
      lappend untimed $name
      continue
    }
    if {[get_property $port direction] eq "input"} {
      foreach end [find_timing_paths -from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        set clock [$end target_clk]
        set clock_name [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
        set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
        dict lappend slacks [list $name in $clock_name $check] [sta::time_sta_ui [$end slack]]
      }
    } else {
      set worst {}
      set vertex [lindex [$pin vertices] 0]
      foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        foreach edge {rise fall} {
          set paths [$vertex path_iterator $edge $side]
          while {[$paths has_next]} {
            set path [$paths next]
            set slack [sta::time_sta_ui [$path slack]]
            if {abs($slack) > 1e9} continue
            if {![regexp {^\S+ \S+ \S+ (\S+) [v^] } [$path tag] -> clock_name]} {
              error "$name: unparsed path tag [$path tag]"
            }
            dict lappend slacks [list $name out $clock_name $check] $slack
            dict lappend worst $side $slack
          }
          $paths finish
        }
      }
      # The worst slack by clock must agree with the timer's own worst path.
      foreach end [find_timing_paths -to $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        set side [$end min_max]
        set expected [sta::time_sta_ui [$end slack]]
        if {![dict exists $worst $side] || abs([tcl::mathfunc::min {*}[dict get $worst $side]] - $expected) > 0.01} {
          error "$name: the $side slacks by clock miss the worst path, slack $expected"
        }
      }
    }
    if {[dict size $slacks] == $count} {
      lappend untimed $name
    }
  }
  set out [open $file_name w]
  dict for {key values} $slacks {
    puts $out [join [concat $key [format %.3f [tcl::mathfunc::min {*}$values]]] "\t"]
  }
  foreach name $untimed {
    puts $out "untimed\t$name"
  }
  close $out
  puts "$file_name: [dict size $slacks] port slacks, [llength $untimed] ports untimed"
}

if {$step eq "flat"} {
  set start [clock seconds]
  read_db $::env(FLOW_DIR)/final/final.odb
  read_corner_libraries [list $corner [string toupper $corner]]
  read_spef $::env(VIEWS_DIR)/tonlesap_mmu.$corner.spef

  # Constraints as the model was written
  rename ::set_driving_cell ::set_driving_cell_kept
  proc ::set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_constraints constraints/func.sdc
  rename ::set_driving_cell ""
  rename ::set_driving_cell_kept ::set_driving_cell
  # VIEWS_CHECK_DERATES=0 drops the derates on both sides, which leaves only
  # the model's own error, since write_timing_model builds its arcs without them.
  if {!$derates} {
    unset_timing_derate
  }
  write_sdc -no_timestamp $check_dir/flat.sdc
  report_wns
  report_worst_slack -min

  # Reference registers
  # Port delays count from a register's clock arrival, which the model holds
  # inside its arcs. Its early arrival serves the -min delays and its late
  # arrival the -max delays, as in the flat timing.
  set sdc_file [open $check_dir/flat.sdc]
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $sdc_file]]]
  close $sdc_file
  set out [open $check_dir/latencies.txt w]
  foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> pin_name
    set pin [get_pins $pin_name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      error "$pin_name carries [llength $clocks] clocks"
    }
    set clock_name [get_name [lindex $clocks 0]]
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
      if {$path eq "NULL"} {
        error "$pin_name has no $side arrival"
      }
      set latency [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock_name] time rise]}]]
      puts $out [join [list $pin_name $clock_name $side [format %.4f $latency]] "\t"]
    }
  }
  close $out

  write_port_slacks $check_dir/flat.slacks
  exec $python $helper wrapper --netlist $::env(FLOW_DIR)/final/final.v --out $check_dir/wrapper.v >@ stdout
  exec $python $helper sdc --sdc $check_dir/flat.sdc --latencies $check_dir/latencies.txt \
    --out $check_dir/model.sdc >@ stdout
  set out [open $check_dir/flat.source w]
  puts $out $origin
  close $out
  puts "flat step: [expr {[clock seconds] - $start}] s"

} elseif {$step eq "model"} {
  # A flat result of another run or corner left in the folder would pass as current.
  set source_file [open $check_dir/flat.source]
  set flat_source [string trim [read $source_file]]
  close $source_file
  if {$flat_source ne $origin} {
    error "$check_dir holds the flat timing of {$flat_source}, not of {$origin}"
  }

  set model_lib $::env(VIEWS_CHECK_LIB)
  read_liberty $model_lib
  read_verilog $check_dir/wrapper.v
  link_design tonlesap_mmu_wrapper

  # Ports against model pins
  set faults {}
  set pins [dict create]
  foreach pin [get_pins u_block/*] {
    dict set pins [$pin port_name] [get_property $pin direction]
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $pins $name]} {
      lappend faults "$name has no pin on the model"
    } elseif {[dict get $pins $name] ne [get_property $port direction]} {
      lappend faults "$name is [get_property $port direction] but [dict get $pins $name] on the model"
    }
    dict unset pins $name
  }
  foreach name [dict keys $pins] {
    lappend faults "the model pin $name is no port of the block"
  }
  if {[llength $faults]} {
    error "$model_lib does not fit the block's ports:\n  [join [lrange $faults 0 19] "\n  "]"
  }

  read_constraints $check_dir/model.sdc
  report_wns
  report_worst_slack -min
  write_port_slacks $check_dir/model.slacks

  if {[catch {exec $python $helper compare --corner $corner --flat $check_dir/flat.slacks \
      --model $check_dir/model.slacks --tolerance $::env(VIEWS_CHECK_TOLERANCE) \
      --table $check_dir/compare.txt --summary $check_dir/summary.txt --faults $check_dir/faults.txt \
      >@ stdout}]} {
    puts "the model of $corner does not match its flat timing"
    exit 1
  }
} else {
  error "VIEWS_CHECK_STEP must be flat or model, not $step"
}
