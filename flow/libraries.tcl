# Liberty of the slow and fast corners
# The platform ships two SIMPLE RVT files at FF. We take the older of each
# group, which is the one ORFS lists.
proc read_corner_libraries {corners} {
  global platform_dir vt_flavours vt_names sram_lib
  define_corners {*}[dict keys $corners]
  dict for {corner kit_corner} $corners {
    foreach flavour $vt_flavours {
      set vt [dict get $vt_names $flavour]
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        set files [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*]]
        read_liberty -corner $corner [lindex $files 0]
      }
    }
    # The SRAM view is typical only, so its figures are estimates at every corner.
    read_liberty -corner $corner $sram_lib
  }
}

# Constraints, with any warning while they are read taken as an error, since
# a get_* that matches nothing is only a warning in OpenSTA
proc read_constraints {sdc_file} {
  set ::sdc_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_logged
  proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_logged $id $message
  }
  read_sdc $sdc_file
  rename ::sta::sta_warn ""
  rename ::sta::sta_warn_logged ::sta::sta_warn
  if {[llength $::sdc_warnings]} {
    error "reading $sdc_file raised warnings:\n  [join $::sdc_warnings "\n  "]"
  }
}

# Setup and hold over both corners
proc report_timing_summary {file} {
  report_wns -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
}

# A stage's closing report: the summary, the worst paths and the electrical misses
proc report_stage_timing {file} {
  report_timing_summary $file
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout >> $file
  report_design_area >> $file
}
