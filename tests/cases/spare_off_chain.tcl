# the first spare flop by name that feeds a cell, not a scan output, taken off
# its chain: its successors take its scan data, and its own scan data goes back
# to the tie that holds its data pin, as before stitching
read_db $::env(CASE_DB)
set block [ord::get_db_block]

set names {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[a-z]+_g\d\d_flop\d+$} [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set flop ""
foreach name [lsort $names] {
  set output [[[$block findInst $name] findITerm Q] getNet]
  if {$output ne "NULL" && [llength [$output getBTerms]] == 0 && [llength [$output getITerms]] > 1} {
    set flop [$block findInst $name]
    break
  }
}
if {$flop eq ""} {
  error "no chained spare flop in $::env(CASE_DB)"
}

set scan_data [[$flop findITerm SCD] getNet]
set tie [[$flop findITerm D] getNet]
foreach iterm [$output getITerms] {
  if {[$iterm getInst] ne $flop} {
    $iterm disconnect
    $iterm connect $scan_data
  }
}
[$flop findITerm Q] disconnect
odb::dbNet_destroy $output

# ties are dont_touch, and the flow leaves them so
[$flop findITerm SCD] disconnect
$tie setDoNotTouch 0
[$flop findITerm SCD] connect $tie
$tie setDoNotTouch 1
puts "[$flop getName] taken off its chain, its scan data on [$tie getName]"
write_db $::env(CASE_OUT)
