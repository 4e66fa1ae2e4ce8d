# Hand-off views of the finished chip, one view a session

set kind $::env(VIEW_KIND)
set out $::env(VIEW_OUT)

# Cell timing views of one corner
if { [info exists ::env(VIEW_LIBERTY)] } {
  foreach liberty $::env(VIEW_LIBERTY) {
    read_liberty $liberty
  }
}

# Final layout, as a database or as DEF
if { [file extension $::env(VIEW_DB)] eq ".odb" } {
  read_db $::env(VIEW_DB)
} else {
  foreach lef $::env(VIEW_LEF) {
    read_lef $lef
  }
  read_def $::env(VIEW_DB)
}

switch $kind {
  lef {
    write_abstract_lef -bloat_occupied_layers $out
  }

  verilog {
    # Fillers, pad spacers, corners and bond pads carry no logic. Antenna
    # diodes stay, because the SPEF names their pins.
    set physical {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if { [$master getType] in {CORE_SPACER PAD_SPACER COVER} } {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $out
  }

  power_verilog {
    write_verilog -include_pwr_gnd $out
  }

  spef {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(VIEW_RULES)
    adjust_rc -res_factor 1 -cc_factor $::env(VIEW_CAP_FACTOR) -gndc_factor $::env(VIEW_CAP_FACTOR)
    write_spef $out
  }

  sdc {
    read_sdc $::env(VIEW_MODE_SDC)
    # A mode's paths that scan adds at layout, where it has such a file
    set layout_sdc [file rootname $::env(VIEW_MODE_SDC)]_layout.sdc
    if { [file exists $layout_sdc] } {
      read_sdc $layout_sdc
    }
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $out
  }

  liberty {
    read_sdc $::env(VIEW_MODE_SDC)
    set layout_sdc [file rootname $::env(VIEW_MODE_SDC)]_layout.sdc
    if { [file exists $layout_sdc] } {
      read_sdc $layout_sdc
    }
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)
    write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name [[ord::get_db_block] getName] $out
  }

  default {
    error "unknown view $kind"
  }
}
