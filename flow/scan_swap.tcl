# Scan replacement: every flop becomes its scan twin

# This runs before the power grid, after which the stock scan_replace crashes
# on this kit. SCD stays open until the chains are stitched.
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]

# Scan enable after its pad
set scan_en_net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
if { $scan_en_net eq "NULL" } {
  error "scan_en pad drives no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $twins $master_name] } {
    continue
  }
  set name [$inst getName]
  set links {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend links [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $links {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en_net
  incr swapped
}

# Flops without a twin
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^sg13g2_(df|dl[hl])} [$master getName]] } {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if { [llength $plain] > 0 } {
  error "registers without a scan twin: [join [lrange $plain 0 9] {, }]"
}
puts "Scan replacement: $swapped flops swapped"
