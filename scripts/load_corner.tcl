# One corner of a database

source [file join [file dirname [info script]] .. flow common.tcl]

set ::repository [file normalize [file join [file dirname [info script]] ..]]

# Standard-cell and SRAM Liberty of each corner. The kit characterizes the
# SRAMs' fast view at -55 C, and that view stands in the -40 C corner.
set ::corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typical {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# Supply voltage of each corner
set ::corner_voltage {slow 1.08 typical 1.20 fast 1.32}

# Capacitance scale of each corner. IHP's extraction rules are nominal only,
# so the slow and fast corners take the spread of the kit's other rule sets.
set ::corner_capacitance {slow 1.12 typical 1.0 fast 0.88}

proc require_file {path what} {
  if {$path == "" || ![file exists $path]} {
    error "$what is missing: $path"
  }
}

# Load a database at one corner with its parasitics. A session holds one
# corner only, because with several loaded the clock latencies of one corner
# leak into the others.
proc load_corner {corner database {spef ""}} {
  if {![dict exists $::corner_views $corner]} {
    error "unknown corner $corner, expected one of [dict keys $::corner_views]"
  }
  require_file $database "database"
  lassign [dict get $::corner_views $corner] cells macros

  # Read the corner's Liberty and the database
  read_liberty $::platform_dir/lib/$cells.lib
  foreach macro $::sram_macros {
    read_liberty $::sram_views/lib/${macro}_$macros.lib
  }
  read_db $database
  source $::platform_dir/setRC.tcl

  # Read the extracted parasitics, or else estimate them from the routes or the placement
  set guided 0
  foreach net [[block] getNets] {
    if {[llength [$net getGuides]] > 0} {
      set guided 1
      break
    }
  }
  if {$spef != ""} {
    require_file $spef "parasitics"
    read_spef $spef
    report_parasitic_annotation
    set ::parasitics "extracted, [file tail $spef]"
  } elseif {$guided && ![catch {estimate_parasitics -global_routing}]} {
    set ::parasitics "estimated from the global routes"
  } else {
    # A saved database keeps its guides but not the router's state
    estimate_parasitics -placement
    set ::parasitics "estimated from the placement"
  }
  puts "loaded [file tail $database] at the $corner corner, parasitics $::parasitics"
}

# Read a mode's constraints on the built clock trees
proc read_mode {sdc} {
  require_file $sdc "constraints"

  # Drop port loads on the supply ports. get_ports * returns them too, and a
  # load on one crashes the timer once its graph is built.
  foreach command {port_ext_pin_cap port_ext_wire_cap} {
    rename ::sta::set_$command ::sta::signal_$command
    proc ::sta::set_$command {port args} [format {
      if {[port_direction $port] ni {power ground}} {
        signal_%s $port {*}$args
      }
    } $command]
  }

  set ::clock_tree_built 1
  read_sdc $sdc
  puts "read [file tail $sdc]"
}
