# usage: DEF=.. LEFS=.. OUTPUT=.. FLOP=instance CHAIN=n openroad -exit tests/cases/spare_flop_chain.tcl
#
# Writes a copy of a layout in which the spare flop FLOP joins chain CHAIN
# as an ECO that uses it joins it in metal: its SI on the QN net of the
# chain's first flop, its SE on scan_en, and the SI that the first flop fed
# on its own QN. The chain grows by one flop behind its first.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# first SI pin on a net, through buffers and hold buffers
proc next_si {net} {
  set stack [list $net]
  while {[llength $stack] > 0} {
    set stack [lassign $stack current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend stack [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  error "no SI pin behind [$net getName]"
}

set flop [$block findInst $::env(FLOP)]
if {$flop eq "NULL"} {
  error "no instance $::env(FLOP)"
}
set first [[next_si [[$block findBTerm "scan_in\[$::env(CHAIN)\]"] getNet]] getInst]
set output [[$first findITerm QN] getNet]
set second [next_si $output]

[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $output
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect [[$block findBTerm scan_en] getNet]
set net [odb::dbNet_create $block spare_flop_chain]
[$flop findITerm QN] connect $net
$second disconnect
$second connect $net

write_def $::env(OUTPUT)
puts "spare_flop_chain: $::env(FLOP) joins chain $::env(CHAIN) between [$first getName] and\
  [[$second getInst] getName]"
