# the sustained-rate report from the logs of the bench's workload run and the review runs R1 and R4

function figure(name) {
  if (!(name in figures)) {
    missing = missing " " name
    return "missing"
  }
  return figures[name]
}

function strip_row(what, name) {
  printf "  %-44s %9s %6s %6s\n", what, figure(name "_elements_per_cycle"), figure(name "_idle_cycles"), \
    figure(name "_wait_events")
}

FNR == 1 { logs[FILENAME] = "no verdict" }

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

/^BENCH PASS/ { logs[FILENAME] = "passed" }
/^BENCH FAIL/ { logs[FILENAME] = "failed" }

END {
  printf "Sustained rate, from the bench's workload run (+test=workload, %s)\n\n", run
  printf "  load rate            %s elements per cycle (target 8), the lowest of the load streams below\n", figure("load_elements_per_cycle")
  printf "  store rate           %s elements per cycle (target 8), the lowest of the store streams below\n", figure("store_elements_per_cycle")
  printf "  load latency         %s cycles for the farthest pair on an idle unit (limit 26)\n", figure("load_latency_cycles")
  printf "  credit return        %s cycles (limit 6)\n", figure("credit_return_cycles")
  printf "\n"
  printf "Unit-stride streams with every lane and bank ready. Operations 16 KB apart count over the\n"
  printf "middle of the stream (loads at the lane ports; stores at the lane ports and as bank writes,\n"
  printf "the lower of the two). Contiguous strips count from the first issue to the last, with the\n"
  printf "cycles in between that issued no group; the strip loop y = a * x + y (load x, load y, store y)\n"
  printf "counts for both figures.\n\n"
  printf "  %-44s %9s %6s %6s\n", "stream", "rate", "idle", "waits"
  printf "  %-44s %9s\n", "16 loads of 1024, 16 KB apart, 9 to 15", figure("spaced_load_elements_per_cycle")
  printf "  %-44s %9s\n", "12 stores of 1024, 16 KB apart, 5 to 11", figure("spaced_store_elements_per_cycle")
  printf "  %-44s %9s\n", "  at the lane ports", figure("store_lane_elements_per_cycle")
  printf "  %-44s %9s\n", "  as bank writes", figure("store_bank_elements_per_cycle")
  strip_row("12 contiguous loads of 80", "strips_load_80")
  strip_row("2 contiguous loads of 1024", "strips_load_1024")
  strip_row("12 contiguous stores of 80", "strips_store_80")
  strip_row("2 contiguous stores of 1024", "strips_store_1024")
  strip_row("y = a * x + y in 12 strips of 80", "strips_axpy_80")
  strip_row("y = a * x + y in 2 strips of 1024", "strips_axpy_1024")
  printf "\n"
  printf "Cycles of the streams 16 KB apart in which fewer than eight elements moved, by operation\n"
  printf "boundary. A cycle belongs to the boundary whose two operations' middle cycles enclose it. Loads\n"
  printf "count at the lane ports, stores as bank writes.\n\n"
  header = sprintf("  %-9s %-11s %-13s %12s %11s\n", "boundary", "operations", "word offsets", "short cycles", "slots lost")
  printf "Loads\n%s%s%s\n", header, rows["load"], totals["load"]
  printf "Stores\n%s%s%s\n", header, rows["store"], totals["store"]
  printf "Mixed and short unit-stride operations, back to back from an idle unit (+test=review_r1 and\n"
  printf "+test=review_r4), elements per cycle from the first issue to the last and the wait events counted:\n\n"
  printf "  %-52s %9s %6s\n", "operations", "rate", "waits"
  printf "  %-52s %9s %6s\n", "store, load, store at rotations 3, 1, 3, 32 groups", figure("r1_sls_elements_per_cycle"), figure("r1_sls_wait_events")
  printf "  %-52s %9s %6s\n", "store, three loads at rotations 0, 1, 7, 2, 32 groups", figure("r1_slll_elements_per_cycle"), figure("r1_slll_wait_events")
  printf "  %-52s %9s %6s\n", "four stores and four loads in turn, 16 groups", figure("r1_alternating_elements_per_cycle"), figure("r1_alternating_wait_events")
  printf "  %-52s %9s %6s\n", "loads and stores in turn at rotations 1, 3, 7, 2, 4", figure("r1_lsls_elements_per_cycle"), figure("r1_lsls_wait_events")
  printf "  %-52s %9s %6s\n", "the same four and four with wait_limit 1", figure("r1_alternating_limit_1_elements_per_cycle"), figure("r1_alternating_limit_1_wait_events")
  printf "  %-52s %9s %6s\n", "twelve loads of 10 groups", figure("r4_groups_10_elements_per_cycle"), figure("r4_groups_10_wait_events")
  printf "  %-52s %9s %6s\n", "twelve loads of 8 groups (full rate needs 10)", figure("r4_groups_8_elements_per_cycle"), figure("r4_groups_8_wait_events")
  printf "\n"
  for (file in logs) {
    if (logs[file] != "passed") printf "The run of %s %s; its checks are listed in that log.\n", file, logs[file]
    if (logs[file] == "no verdict" || (file ~ /workload/ && logs[file] != "passed")) broken = broken " " file
  }

  # the rate misses are the report's content, but a run that stopped or a workload run that failed is not
  if (broken != "") {
    print "no verdict, or a failed workload run, in" broken > "/dev/stderr"
    exit 1
  }
  if (missing != "" || rows["load"] == "" || rows["store"] == "" || totals["load"] == "" || totals["store"] == "") {
    print "the logs lack" (missing == "" ? " boundary lines" : missing) > "/dev/stderr"
    exit 1
  }
}
