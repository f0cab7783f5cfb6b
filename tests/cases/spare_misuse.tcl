# usage: DEF=.. LEFS=.. OUTPUT=.. USED=group MOVED=group ONTO=group CHAIN=n [FAR=pattern]
#        openroad -exit tests/cases/spare_misuse.tcl
#
# Writes a copy of a layout in which three spares of group USED are taken
# as a fix in metal would take them, and every cell of group MOVED stands
# on group ONTO. Its NAND2 gets a design net on an input, its inverter
# drives a design cell's input, and its flop joins chain CHAIN ahead of the
# chain's first flop, with its scan enable on scan_en. Every group whose
# name matches FAR is moved 60 um east.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

proc spare {group kind} {
  set inst [[ord::get_db_block] findInst spare_${group}_$kind]
  if {$inst eq "NULL"} {
    error "no spare spare_${group}_$kind"
  }
  return $inst
}

# gate input on test_mode
set nand [spare $::env(USED) nand2_0]
[$nand findITerm A] disconnect
[$nand findITerm A] connect [[$block findBTerm test_mode] getNet]

# gate output on a design cell's input, the first inverter by name
set load ""
foreach inst [$block getInsts] {
  if {[string match INV* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] &&
      ($load eq "" || [string compare [$inst getName] [[$load getInst] getName]] < 0)} {
    set load [$inst findITerm A]
  }
}
set inverter [spare $::env(USED) inv_0]
set net [odb::dbNet_create $block spare_misuse_inverter]
[$inverter findITerm Y] connect $net
$load disconnect
$load connect $net

# flop at the head of the chain, through the buffers and hold buffers
set head [[$block findBTerm "scan_in\[$::env(CHAIN)\]"] getNet]
set first ""
while {$first eq ""} {
  set next ""
  foreach iterm [$head getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set first $iterm
    } elseif {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$first eq "" && $next eq ""} {
    error "chain $::env(CHAIN) reaches no SI pin"
  }
  if {$first eq ""} {
    set head $next
  }
}
set flop [spare $::env(USED) dff_0]
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $head
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect [[$block findBTerm scan_en] getNet]
set net [odb::dbNet_create $block spare_misuse_chain]
[$flop findITerm QN] connect $net
$first disconnect
$first connect $net

# a group moved onto another
set onto [[spare $::env(ONTO) tielo] getLocation]
foreach inst [$block getInsts] {
  if {[string match spare_$::env(MOVED)_* [$inst getName]]} {
    $inst setLocation {*}$onto
  }
}

# groups moved away
set far 0
if {[info exists ::env(FAR)]} {
  foreach inst [$block getInsts] {
    if {[string match spare_$::env(FAR)_* [$inst getName]]} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + [ord::microns_to_dbu 60]}] $y
      incr far
    }
  }
}

write_def $::env(OUTPUT)
puts "spare_misuse: spare_$::env(USED) nand2, inverter and flop used ([[$load getInst] getName]/A,\
  [[$first getInst] getName]/SI), spare_$::env(MOVED) moved onto spare_$::env(ONTO), $far cells moved 60 um east"
