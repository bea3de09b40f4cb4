source flow/platform.tcl
source flow/settings/bfsync.tcl

set top_def $::env(TOP_DEF)
set out_dir $::env(OUT_DIR)

# LAYOUT
read_lef $tech_lef
foreach lef [concat [vt_lefs $vt_flavors] $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $top_def
set block [ord::get_db_block]

proc only_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "[$net getName] has [llength $loads] loads, not one"
  }
  return [lindex $loads 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

# HOLD CELLS ON THE LANE INPUTS
# Every cell between a lane input's port buffer and its partition pin goes, and the
# partition pin is joined to the port buffer's output. The port buffer stays.
set removed 0
set ports 0
foreach bterm [$block getBTerms] {
  if {![regexp {^lane[0-3]_(data|ctrl)\[} [$bterm getName]]} {
    continue
  }
  incr ports
  set port_buffer [[only_load [$bterm getNet]] getInst]
  set net [output_net $port_buffer]
  while {1} {
    set inst [[only_load $net] getInst]
    if {[[$inst getMaster] isBlock]} {
      break
    }
    set next [output_net $inst]
    set loads [lmap iterm [$next getITerms] {
      expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}
    }]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $next
    incr removed
  }
}
puts "removed $removed cells on $ports lane inputs"
if {$ports != 144 || $removed == 0} {
  error "expected the 144 lane inputs and their hold cells"
}

# NETLIST FOR FLAT TIMING
file mkdir $out_dir
write_verilog -remove_cells [concat $fill_cells $tap_master] $out_dir/final.v
