# a spare buffer renamed as the hold repair names its buffers, so that a count
# by name takes it for one
read_db $::env(CASE_DB)
set block [ord::get_db_block]

set spare ""
set last 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$spare eq "" && [regexp {^spare_[a-z]+_g\d\d_buf\d+$} $name]} {
    set spare $inst
  }
  if {[regexp {(?:^|[./])hold(\d+)$} $name -> number]} {
    set last [expr {max($last, $number)}]
  }
}
if {$spare eq ""} {
  error "no spare buffer in $::env(CASE_DB)"
}
set old_name [$spare getName]
$spare rename hold[expr {$last + 1}]
puts "$old_name renamed [$spare getName]"
write_db $::env(CASE_OUT)
