# Stop the stage if any instance has a supply pin on no net. Cells made by
# odb scripts get their supplies only from global_connect.
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins on no net, such as [lrange $open 0 4]"
  }
  puts "supplies: every supply pin is connected"
}
