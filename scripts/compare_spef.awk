# Usage: awk -f scripts/compare_spef.awk FLOW.spef SIGNOFF.spef

# NAME MAP
FNR == 1 { file++; mapping = 0 }
/^\*NAME_MAP/ { mapping = 1; next }
mapping && /^\*[0-9]+ / { name[file, $1] = $2; next }
mapping && NF { mapping = 0 }

# NET CAPACITANCE AND RESISTANCE
/^\*D_NET/ {
  net = (file, $2) in name ? name[file, $2] : $2
  cap[file, net] = $3
  nets[net]++
  next
}
/^\*RES/ { in_res = 1; next }
/^\*(END|CAP|CONN)/ { in_res = 0 }
in_res && NF == 4 { res[file, net] += $4 }

# TOTALS AND SIZE CLASSES
# Classes double from 1 fF, by the second file's capacitance; the last
# gathers every net over 64 fF.
END {
  for (net in nets) {
    if (nets[net] != 2) continue
    common++
    flow_cap += cap[1, net]; signoff_cap += cap[2, net]
    flow_res += res[1, net]; signoff_res += res[2, net]
    limit = 0.001
    while (cap[2, net] > limit && limit < 0.064) limit *= 2
    if (cap[2, net] > 0.064) limit = 1
    count[limit]++; flow_class[limit] += cap[1, net]; signoff_class[limit] += cap[2, net]
  }
  printf "common nets %d, capacitance %.1f against %.1f pF (%+.1f%%), resistance %.0f against %.0f kohm (%+.1f%%)\n", \
    common, flow_cap, signoff_cap, 100 * (flow_cap / signoff_cap - 1), flow_res / 1000, signoff_res / 1000, 100 * (flow_res / signoff_res - 1)
  for (limit = 0.001; limit <= 1; limit = (limit < 0.064 ? limit * 2 : limit < 1 ? 1 : 2))
    printf "nets %s fF: %d, capacitance %+.1f%%\n", (limit < 1 ? "up to " limit * 1000 : "over 64"), count[limit], 100 * (flow_class[limit] / signoff_class[limit] - 1)
}
