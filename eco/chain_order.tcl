source flow/setup.tcl
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set out [open $::env(CHAIN_ORDER) w]

# each chain from its scan input gate along the scan data pins, with each flop's place on the
# release's rows (database units)
for {set chain 0} {$chain < 8} {incr chain} {
  set net [$block findNet scan_in_gated_$chain]
  set count 0
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL"} break
    lassign [$next getLocation] x y
    puts $out "$chain [$next getName] $x $y"
    incr count
    set net [[$next findITerm Q] getNet]
  }
  puts "chain order: chain $chain has $count flops"
}
close $out
