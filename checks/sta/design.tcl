# Flat design loading for sta sessions

source flow/config/kit.tcl
set parts {u_part0 u_part1 u_part2 u_part3}

# Run a command and keep what it prints
# The stock with_output_to_variable swallows errors, so this one passes them on.
proc captured {body} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code} {
    error $result
  }
  return [list $result $text]
}

# Stop on a command that warns
proc quiet {what body} {
  lassign [uplevel 1 [list captured $body]] result text
  set warnings [regexp -all -line {^(Warning|Error)} $text]
  if {$warnings > 0} {
    error "$warnings warnings while $what"
  }
  return $result
}

proc require {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "cannot read $path"
  }
}

# Scale an extraction's capacitance to a timing corner, as sign-off does
# Sign-off times the slow corner on 1.12 times the extracted capacitance and
# the fast one on 0.88 times. On the nominal extraction this check read -0.018
# ns at slow on a path that sign-off read at -0.614 ns (release-1.1, first
# ECO). The typical corner keeps the extraction as it is.
proc corner_spef {spef corner index} {
  global scaled_spefs
  set factors {slow 1.12 fast 0.88}
  if {![dict exists $factors $corner]} {
    return $spef
  }
  if {[info exists scaled_spefs($spef)]} {
    return $scaled_spefs($spef)
  }
  set factor [dict get $factors $corner]
  set handle [open $spef]
  set text [read $handle]
  close $handle
  if {[regsub {\*C_UNIT 1 PF\n} $text "*C_UNIT $factor PF\n" text] != 1} {
    error "design: $spef has no capacitance unit of 1 PF to scale"
  }
  set scaled $::env(OUT)/parasitics_${index}_$corner.spef
  set handle [open $scaled w]
  puts -nonewline $handle $text
  close $handle
  puts "design: $spef scaled to $factor times its capacitance for the $corner corner"
  set scaled_spefs($spef) $scaled
  return $scaled
}

# Link zfb_top, flat or on the partition's timing view
proc read_design {view corner} {
  global cell_lib sram_libs parts
  set libraries [concat $cell_lib($corner) $sram_libs($corner)]
  if {$view eq "abstract"} {
    lappend libraries [format $::env(PART_LIB) $corner]
  }
  foreach lib $libraries {
    require $lib
    quiet "reading $lib" {read_liberty $lib}
  }

  # Read and link the netlists
  # Linking refuses black boxes, so a partition or macro without a view stops here.
  set netlists [list $::env(TOP_NETLIST)]
  if {$view eq "flat"} {
    set netlists [linsert $netlists 0 $::env(PART_NETLIST)]
  }
  foreach netlist $netlists {
    require $netlist
    quiet "reading $netlist" {read_verilog $netlist}
  }
  if {![quiet "linking zfb_top" {link_design -no_black_boxes zfb_top}]} {
    error "zfb_top did not link"
  }
  foreach part $parts {
    set cell [get_cells $part]
    set master [get_property $cell ref_name]
    if {$master ne "zfb_part"} {
      error "$part is $master, not zfb_part"
    }
    if {$view eq "flat" && [get_property $cell is_hierarchical] ne "1"} {
      error "$part is a leaf cell, so the partition's netlist was not linked"
    }
  }
  puts "design: linked zfb_top from [join $netlists {, }]"

  # Read the parasitics, the partition's once for each instance
  set spefs [list $::env(TOP_SPEF) {}]
  if {$view eq "flat"} {
    foreach part $parts {
      lappend spefs $::env(PART_SPEF) $part
    }
  }
  set index 0
  foreach {spef path} $spefs {
    require $spef
    set spef [corner_spef $spef $corner [incr index]]
    if {$path eq ""} {
      set ok [quiet "reading $spef" {read_spef $spef}]
    } else {
      set ok [quiet "reading $spef into $path" {read_spef -path $path $spef}]
    }
    if {!$ok} {
      error "$spef was not read"
    }
    puts "design: read $spef[expr {$path eq {} ? {} : " into $path"}]"
  }
}

# Stop on nets without parasitics
# A driver with no load, such as an unused input port or a dummy clock load,
# has no wire to extract and is listed apart.
proc check_parasitics {out limit} {
  report_parasitic_annotation -report_unannotated > $out/unannotated.txt
  set handle [open $out/unannotated.txt]
  set lines [split [read $handle] "\n"]
  close $handle
  set counted 0
  set counts 0
  set loaded {}
  set loadless {}
  foreach line $lines {
    set name [string trim $line]
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $name -> count kind]} {
      incr counted $count
      incr counts
      continue
    }
    # Skip the loads listed under a partly annotated driver
    if {$name eq "" || [string match "  *" $line]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "unannotated driver $name is not a pin"
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {$other ne $pin && [$other is_load]} {
        incr loads
      }
    }
    $connected finish
    if {$loads} {
      lappend loaded $name
    } else {
      lappend loadless $name
    }
  }
  if {$counts != 2 || [llength $loaded] + [llength $loadless] != $counted} {
    error "$out/unannotated.txt lists [expr {[llength $loaded] + [llength $loadless]}] drivers against a count of $counted"
  }
  set handle [open $out/unannotated_loaded.txt w]
  puts $handle [join $loaded "\n"]
  close $handle
  puts "design: [llength $loaded] loaded nets without full parasitics (limit $limit), [llength $loadless] drivers without a load"
  if {[llength $loaded] > $limit} {
    error "[llength $loaded] loaded nets without full parasitics, more than $limit, see $out/unannotated_loaded.txt"
  }
}

# Read the top's constraints for the mode
# Clocks are propagated before the SDC, because its port budgets count from the
# mean arrival of the built tree.
proc read_mode {mode} {
  set ::sdc_mode $mode
  set ::clock_tree_built 1
  # Skip the common-period warning of the crossings, which set_max_delay times.
  suppress_msg 1010
  quiet "reading constraints/zfb_top.sdc in $mode mode" {read_sdc constraints/zfb_top.sdc}
  set_propagated_clock [all_clocks]
}
