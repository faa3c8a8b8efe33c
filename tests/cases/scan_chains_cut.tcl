# Scan chain cut after its hundredth flop

# Follow the third chain to its hundredth flop
set net [[$block findBTerm {scan_in[2]}] getNet]
for {set step 0} {$step < 100} {incr step} {
  lassign [lindex [scan_loads $net] 0] kind object
  if {$kind ne "flop"} {
    error "the third chain has no flop at step $step"
  }
  set net [[$object findITerm QN] getNet]
}

# Disconnect the next scan input
lassign [lindex [scan_loads $net] 0] kind object
set cut [$object findITerm SI]
puts "Cutting the third chain at [plain [$object getName]]"
$cut disconnect
