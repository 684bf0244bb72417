# pin CASE_PIN of the first spare of kind CASE_CELL (nand, flop and so on) left open
read_db $::env(CASE_DB)
set block [ord::get_db_block]

set pattern "^spare_\[a-z\]+_g\\d\\d_$::env(CASE_CELL)\\d+\$"
set names {}
foreach inst [$block getInsts] {
  if {[regexp $pattern [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set names [lsort $names]
if {[llength $names] == 0} {
  error "no spare $::env(CASE_CELL) in $::env(CASE_DB)"
}
set inst [$block findInst [lindex $names 0]]
set iterm [$inst findITerm $::env(CASE_PIN)]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
  error "[$inst getName] has no connected pin $::env(CASE_PIN)"
}

# the dont_touch marks of the spare and its tie are lifted for the edit only
set net [$iterm getNet]
set marks [list [$inst isDoNotTouch] [$net isDoNotTouch]]
$inst setDoNotTouch 0
$net setDoNotTouch 0
$iterm disconnect
$inst setDoNotTouch [lindex $marks 0]
$net setDoNotTouch [lindex $marks 1]
puts "[$inst getName]/$::env(CASE_PIN) taken off [$net getName]"
write_db $::env(CASE_OUT)
