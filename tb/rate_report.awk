# the sustained-rate report from the log of the bench's workload run

function figure(name) {
  if (!(name in figures)) {
    missing = missing " " name
    return "missing"
  }
  return figures[name]
}

/^FIGURE / { figures[$2] = $3 }

# RATE load boundary 1, operation 1 to 2, word offset 0 to 1: 2 cycles with fewer than 8 elements, 9 element slots lost
/^RATE (load|store) boundary / {
  gsub(/[,:]/, "")
  rows[$2] = rows[$2] sprintf("  %-9s %-11s %-13s %12s %11s\n", $4, $6 " to " $8, $11 " to " $13, $14, $21)
}

# RATE load all 15 boundaries: 40 cycles with fewer than 8 elements, 905 element slots lost
/^RATE (load|store) all / {
  gsub(/[,:]/, "")
  totals[$2] = sprintf("  %-9s %-11s %-13s %12s %11s\n", "all", "", "", $6, $13)
}

/^BENCH PASS/ { passed = 1 }

END {
  printf "Sustained rate, from the bench's workload run (%s)\n\n", run
  printf "  load rate            %s elements per cycle (target 8), operations 9 to 15 of 16\n", figure("load_elements_per_cycle")
  printf "  store rate           %s elements per cycle (target 8), operations 5 to 11 of 12,\n", figure("store_elements_per_cycle")
  printf "                       the lower of %s at the lane ports and %s as bank writes\n", \
    figure("store_lane_elements_per_cycle"), figure("store_bank_elements_per_cycle")
  printf "  load latency         %s cycles for the farthest pair on an idle unit (limit 26)\n", figure("load_latency_cycles")
  printf "  credit return        %s cycles (limit 6)\n", figure("credit_return_cycles")
  printf "\n"
  printf "Cycles in which fewer than eight elements moved, by operation boundary. A cycle belongs to the\n"
  printf "boundary whose two operations' middle cycles enclose it. Loads count at the lane ports, stores\n"
  printf "as bank writes.\n\n"
  header = sprintf("  %-9s %-11s %-13s %12s %11s\n", "boundary", "operations", "word offsets", "short cycles", "slots lost")
  printf "Loads\n%s%s%s\n", header, rows["load"], totals["load"]
  printf "Stores\n%s%s%s", header, rows["store"], totals["store"]
  if (!passed) {
    print "the workload run did not pass" > "/dev/stderr"
    exit 1
  }
  if (missing != "" || rows["load"] == "" || rows["store"] == "" || totals["load"] == "" || totals["store"] == "") {
    print "the workload log lacks" (missing == "" ? " boundary lines" : missing) > "/dev/stderr"
    exit 1
  }
}
