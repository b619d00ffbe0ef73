# Scan flop replacement and chain stitching by odb, since scan_replace crashes on ASAP7

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# DFFHQNxN becomes SDFHxN of the same flavor. Both store !D and drive it on QN, so D,
# CLK and QN keep their nets and the function is unchanged with SE low. SI waits on
# scan_en until the chains are stitched after global placement.
proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} $master -> drive flavor]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect $scan_enable
    incr count
  }
  puts "scan: replaced $count flops"
  set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFFH}]]
  if {$left} {
    error "scan: $left flops have no scan twin"
  }
}

# The port at the root of a clock pin's net, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Chains by location: flops of one clock are ordered along a serpentine of 10 um
# bands, then cut into equal runs, one per chain. Each chain's QN feeds the next SI,
# so the chain inverts at every flop. The last flop drives scan_out through a buffer.
proc stitch_scan_chains {chain_ports end_avoid} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set band 10000
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  dict for {clock ports} $chain_ports {
    set keyed {}
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      if {[clock_root [$inst findITerm CLK]] ne $clock} continue
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $key $inst]
    }
    set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
    set chains [llength $ports]
    set length [expr {([llength $flops] + $chains - 1) / $chains}]
    puts "scan: $clock has [llength $flops] flops in $chains chains of at most $length"
    foreach port $ports {
      set chain [lrange $flops 0 [expr {$length - 1}]]
      set flops [lrange $flops $length end]
      set last [lindex $chain end]
      foreach pattern $end_avoid {
        if {[string match $pattern [$last getName]]} {
          set chain [linsert [lrange $chain 0 end-1] end-1 $last]
          break
        }
      }
      set previous [port_net scan_in\[$port\]]
      foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block [$inst getName]_scan]
          $qn connect $previous
        }
      }
      set out [$block findBTerm scan_out\[$port\]]
      set old [$out getNet]
      if {$old ne "NULL"} {
        $out disconnect
      }
      set net [odb::dbNet_create $block scan_chain_out_$port]
      $out connect $net
      set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$port]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $net
      set box [$out getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED

      # The RTL's constant on scan_out, a tie or a port buffer, goes once nothing else
      # reads it. Left in place, its net keeps the port's name and shorts the chain's
      # output in the written netlist.
      while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1 && [[lindex [$old getITerms] 0] isOutputSignal]} {
        set driver [[lindex [$old getITerms] 0] getInst]
        if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} break
        set input [$driver findITerm A]
        set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        set old $upstream
      }
    }
  }
}
