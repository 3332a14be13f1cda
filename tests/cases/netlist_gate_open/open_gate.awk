# ==========================================================================
# open_gate.awk : reader B root clock gate enable tied high
# ==========================================================================

# Reader B then gets clock edges in single-reader mode and while idle, so
# the gating bench must fail on this netlist.
index($0, "\\u_clocks.u_gate_read_b.u_icg ") && sub(/\.ENA\([^)]*\)/, ".ENA(1'b1)") {
  tied++
}

{
  print
}

END {
  if (tied != 1) {
    print "open_gate: the reader B root gate was not found once" > "/dev/stderr"
    exit 1
  }
}
