# the first flop of chain CASE_TO takes its scan data from scan_in[CASE_FROM],
# as a stitch that mixes up two scan inputs would leave it
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set from [[$block findBTerm scan_in\[$::env(CASE_FROM)\]] getNet]
set to [[$block findBTerm scan_in\[$::env(CASE_TO)\]] getNet]

# the scan input may reach the flop through buffers
set nets [list $to]
set target ""
while {[llength $nets] > 0 && $target eq ""} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "SCD"} {
      set target $iterm
      break
    }
    if {$pin eq "A" && [$inst findITerm X] ne "NULL"} {
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}
if {$target eq ""} {
  error "no scan flop behind scan_in\[$::env(CASE_TO)\]"
}
$target disconnect
$target connect $from
puts "[[$target getInst] getName] now takes scan_in\[$::env(CASE_FROM)\]"
write_db $::env(CASE_OUT)
