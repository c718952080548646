# ------------------------------------------------------------------
# chain_table.awk         Chain lengths and parities from chain files
# ------------------------------------------------------------------

# awk -v instances="u_pipe0:vrc_pipe ..." -f chain_table.awk \
#     PARTITION_CHAINS... LEVEL_CHAINS
# The last file is the level's own. Its table goes to standard output,
# one line a chain: number, length in flops, parity of its inversions.

function fail(message) {
  printf "%s line %d: %s\n", FILENAME, FNR, message > "/dev/stderr"
  failed = 1
  exit 1
}

BEGIN {
  count = split(instances, pairs, " ")
  for (i = 1; i <= count; i++) {
    split(pairs[i], pair, ":")
    module_of[pair[1]] = pair[2]
  }
}

# ------------------------------------------------------------------
# Headers
# ------------------------------------------------------------------

FNR == 1 {
  if ($0 !~ /^# [A-Za-z_][A-Za-z0-9_]* scan chains, written by /) {
    fail("not a scan chain file")
  }
  design = $2
  if (design in seen_design) {
    fail("second chain file of " design)
  }
  seen_design[design] = 1
  level = design
  next
}

FNR == 2 {
  if ($0 !~ /^# +chain +order +instance +inverted +partition_chain *$/) {
    fail("unknown columns")
  }
  next
}

# ------------------------------------------------------------------
# Chain elements
# ------------------------------------------------------------------

/^[ \t]*$/ {
  next
}

{
  if (NF != 5 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/) {
    fail("unparsed line: " $0)
  }
  key = design SUBSEP $1
  if ($2 != elements[key] + 0) {
    fail("chain " $1 " has order " $2 " where " elements[key] + 0 " was next")
  }
  elements[key]++
  if (!(key in length_of)) {
    length_of[key] = 0
    parity_of[key] = 0
  }

  # A flop
  if ($5 == "-") {
    if ($4 != "0" && $4 != "1") {
      fail("inverted is neither 0 nor 1: " $0)
    }
    length_of[key] += 1
    parity_of[key] = (parity_of[key] + $4) % 2
    next
  }

  # A chain of a partition, described by that partition's own file
  if ($4 != "-" || $5 !~ /^[0-9]+$/) {
    fail("unparsed partition line: " $0)
  }
  if (!($3 in module_of)) {
    fail("instance " $3 " is not a partition of the netlist")
  }
  inner = module_of[$3] SUBSEP $5
  if (!(inner in length_of)) {
    fail("no chain " $5 " in the chain file of " module_of[$3])
  }
  length_of[key] += length_of[inner]
  parity_of[key] = (parity_of[key] + parity_of[inner]) % 2
}

# ------------------------------------------------------------------
# Table of the level
# ------------------------------------------------------------------

END {
  if (failed) {
    exit 1
  }
  if (level == "") {
    print "no chain file read" > "/dev/stderr"
    exit 1
  }
  chains = 0
  while ((level SUBSEP chains) in length_of) {
    chains++
  }
  for (key in length_of) {
    split(key, part, SUBSEP)
    if (part[1] == level && part[2] + 0 >= chains) {
      print level " chains are not numbered from 0 without a gap" > "/dev/stderr"
      exit 1
    }
  }
  for (chain = 0; chain < chains; chain++) {
    print chain, length_of[level SUBSEP chain], parity_of[level SUBSEP chain]
  }
}
