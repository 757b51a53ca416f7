#!/bin/bash
# make signoff: both levels of both revisions from the RTL to their whole
# sign-off runs, the hand-off views, the own checks, the device-layer XOR and
# the equivalence proofs, with independent parts side by side.
#
#   1. synthesis of both levels and of both B0 trees, and the bank's layout
#   2. the bank's timing ECO on a first sign-off run's parasitics; it writes
#      the views that the top is laid out with
#   3. the top's layout and its timing ECO rounds, beside the whole runs of
#      the A0 bank and, once the forward is made on it, of the B0 bank
#   4. the B0 bank's views from its whole run's extraction, the B0 top on
#      the final A0 top, then the tops' whole runs one at a time, since each
#      holds up to 28 GB and two beside other work were stopped for memory;
#      the proofs, the XOR and the A0 hand-off views and own checks go
#      beside them
#   5. the B0 hand-off views and own checks
#
# The whole runs record their figures in runs/signoff.csv (--record), which
# the run's checkout then holds for its commit: the figures of a changed
# design would otherwise fail the record check against the last commit's.
# Each part logs into build/signoff_logs/PART.log, and this script prints one
# line a part with its times. Every part runs once its inputs exist, and the
# script fails if any part failed.
set -u
cd "$(dirname "$0")/.."
MAKE=${MAKE:-make}
SUB="$MAKE --no-print-directory"
SIGNOFF=${SIGNOFF:-signoff}
TOP_SIGNOFF_JOBS=${TOP_SIGNOFF_JOBS:-12}
BANK_SIGNOFF_JOBS=${BANK_SIGNOFF_JOBS:-4}
TOP_ECO_ROUNDS=${TOP_ECO_ROUNDS:-3}
TOP_ECO_MIN_ROUNDS=${TOP_ECO_MIN_ROUNDS:-2}
LOGS=build/signoff_logs
rm -rf "$LOGS"
mkdir -p "$LOGS"
failed=""

# part NAME COMMAND...: run a part, log it, and print its outcome
part() {
  local name=$1 start rc
  shift
  start=$(date -u +%s)
  echo "$(date -u +%H:%M:%S) start $name"
  "$@" > "$LOGS/$name.log" 2>&1
  rc=$?
  echo "$(date -u +%H:%M:%S) $( [ $rc -eq 0 ] && echo done || echo "FAILED (exit $rc)") $name after $(( ($(date -u +%s) - start) / 60 )) min"
  return $rc
}

# a part whose failure is recorded and does not stop the others
judged() {
  part "$@" || failed="$failed $1"
}

# wait for background parts by id, recording failures under their names
await() {
  local pid name
  for entry in "$@"; do
    pid=${entry%%:*}
    name=${entry#*:}
    wait "$pid" || failed="$failed $name"
  done
}

# true when sign-off's last top run read every hold item met and passed its
# electrical check; false when the report holds neither
top_eco_done() {
  python3 - build/signoff/tywyn_l1/report.json <<'EOF'
import json, sys
checks = json.load(open(sys.argv[1]))["checks"]
hold = [item for item in checks["slack"]["items"] if item["name"].split("/")[0] in ("hold", "output_hold")]
electrical = checks["electrical"]["items"]
sys.exit(0 if hold and electrical and all(item["status"] == "pass" for item in hold + electrical) else 1)
EOF
}

# 1. synthesis of every tree (seconds each) and the bank's layout
part synthesis $SUB -f flow/bank.mk bank-synth top-synth || { echo "make signoff failed: synthesis"; exit 1; }
part b0-synthesis $SUB -f flow/eco.mk eco-rtl b0-bank-synth b0-top-synth || failed="$failed b0-synthesis"
part bank-final $SUB -f flow/bank.mk bank-final || { echo "make signoff failed: bank-final"; exit 1; }

# 2. the bank's timing ECO, which writes the views of the top's layout
part bank-parasitics $SIGNOFF run signoff/tywyn_bank.toml -j $BANK_SIGNOFF_JOBS --only parasitics,slack \
  --out build/signoff/tywyn_bank
part bank-eco $SUB -f flow/bank.mk bank-eco || { echo "make signoff failed:$failed bank-eco"; exit 1; }

# 3. the A0 bank's whole run and the B0 bank beside the top's layout; the
# banks' whole runs take turns, since both write runs/signoff.csv at the end
part tywyn_bank flock $LOGS/record.lock $SIGNOFF run signoff/tywyn_bank.toml --record -j $BANK_SIGNOFF_JOBS &
bank_run=$!
( test -s build/b0/synth/tywyn_bank/synth.v || { echo "no B0 bank netlist"; exit 1; }
  part b0-bank $SUB -f flow/eco.mk b0-bank || exit 1
  sleep 5
  part tywyn_bank_b0 flock $LOGS/record.lock $SIGNOFF run signoff/tywyn_bank_b0.toml --record -j $BANK_SIGNOFF_JOBS ) &
b0_bank=$!
top_ok=1
part top-final $SUB -f flow/top.mk top-final || { failed="$failed top-final"; top_ok=0; }
# Each ECO round reads sign-off's extraction, slack and slew of the layout
# before it. The cells that a round adds are timed on its own estimates, so
# a second round always runs on sign-off's reading of the first; the rounds
# then stop once sign-off reads every hold item met and the electrical check
# passes.
round=1
while [ $top_ok = 1 ] && [ $round -le $TOP_ECO_ROUNDS ]; do
  part top-parasitics-$round $SIGNOFF run signoff/tywyn_l1.toml -j $BANK_SIGNOFF_JOBS --only parasitics,slack,electrical \
    --out build/signoff/tywyn_l1
  if [ $round -gt $TOP_ECO_MIN_ROUNDS ] && top_eco_done; then
    echo "$(date -u +%H:%M:%S) sign-off reads hold and slew met after ECO round $((round - 1)), so round $round is not run"
    break
  fi
  part top-eco-$round $SUB -f flow/top.mk top-eco TOP_ECO_ROUND=$round || { failed="$failed top-eco-$round"; top_ok=0; }
  round=$((round + 1))
done
await "$bank_run:tywyn_bank" "$b0_bank:tywyn_bank_b0"

# 4. the B0 bank's views from its whole run's extraction, the B0 top, then
# the tops' whole runs, one at a time. The proofs and the XOR read the final
# layouts alone, so they go beside the A0 top's whole run; the A0 hand-off
# views and own checks read that run, so they go beside the B0 top's. A
# background chain leaves the parts that failed in a file.
b0_ok=0
if [ $top_ok = 1 ] && test -s build/b0/flow_bank/final/tywyn_bank.def; then
  part b0-bank-views $SUB -f flow/eco.mk b0-bank-views &&
    part b0-top $SUB -f flow/eco.mk b0-top && b0_ok=1 || failed="$failed b0-top"
fi
( failed=""
  judged equivalence $SUB equivalence-final
  if [ $b0_ok = 1 ]; then
    judged equivalence-b0 $SUB -f flow/eco.mk eco-proof-bank eco-proof-top
    judged gds-xor $SUB -f checks/checks.mk check-gds-xor
  fi
  echo "$failed" > $LOGS/proofs.failed ) &
proofs=$!
if [ $top_ok = 1 ]; then
  judged tywyn_l1 $SIGNOFF run signoff/tywyn_l1.toml --record -j $TOP_SIGNOFF_JOBS
fi
( failed=""
  judged handoff-a0 $SUB -f flow/handoff.mk handoff REVISIONS=a0
  judged own-checks $SUB -f checks/checks.mk own-checks
  echo "$failed" > $LOGS/a0_views.failed ) &
a0_views=$!
if [ $b0_ok = 1 ]; then
  judged tywyn_l1_b0 $SIGNOFF run signoff/tywyn_l1_b0.toml --record -j $TOP_SIGNOFF_JOBS
else
  echo "$(date -u +%H:%M:%S) not run: tywyn_l1_b0, since its layout was not made"
  failed="$failed tywyn_l1_b0"
fi

# 5. the B0 hand-off views and own checks, side by side
( failed=""
  judged handoff-b0 $SUB -f flow/handoff.mk handoff REVISIONS=b0
  echo "$failed" > $LOGS/b0_views.failed ) &
b0_views=$!
judged own-checks-b0 $SUB -f checks/checks.mk own-checks-b0
wait $proofs $a0_views $b0_views
for chain in proofs a0_views b0_views; do
  test -f $LOGS/$chain.failed || { failed="$failed $chain"; continue; }
  failed="$failed $(cat $LOGS/$chain.failed)"
done
failed=$(echo $failed)

if [ -n "$failed" ]; then
  echo "make signoff failed: $failed"
  exit 1
fi
echo "make signoff passed"
