#!/usr/bin/env bash
# Protocol model runs
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../build/murphi}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
only=${1:-}

# Each run: name, model, constant overrides, expected outcome.
# The outcome is "pass", or part of the message of the error the run must stop at.
runs=(
  "deskew_legal|deskew|SEND_CFG=false|pass"
  "deskew_legal_cfg|deskew|SEND_CFG=true BURST=1|pass"
  "deskew_no_rule4|deskew|SEND_CFG=false USE_RULE_FOUR=false|pass"
  "deskew_overflow|deskew|SEND_CFG=false ILLEGAL=true DEPTH=2 BURST=1 TOTAL_EXCESS=1 START_SKEW=0 WAIT_ALWAYS=true|pass"
  "deskew_legal_wait4|deskew|SEND_CFG=false FLUSH_ORDER=DISCARDS_FIRST WAIT_LIMIT=4|group with work waits too long for the grant slot"
  "deskew_short_bank|deskew|SEND_CFG=false ROWS=3 HIGH_WATER=2|write into a full bank under legal traffic"
  "deskew_pattern|deskew|PATTERN=true SEND_CFG=false START_PHASES=1 START_SKEW=0 ROWS=7|pass"
  "deskew_pattern_no_rule4|deskew|PATTERN=true SEND_CFG=false START_PHASES=1 START_SKEW=0 ROWS=7 USE_RULE_FOUR=false|pass"
  "deskew_pattern_low_water|deskew|PATTERN=true SEND_CFG=false START_PHASES=1 START_SKEW=0 ROWS=7 HIGH_WATER=3|overflow under legal traffic"
  "deskew_no_bypass|deskew|SEND_CFG=false USE_BYPASS=false SPACING=1|lost in the context bypass"
  "deskew_free_at_grant|deskew|SEND_CFG=false FREE_AT_GRANT=true|read of a free row"
  "deskew_no_cancel|deskew|SEND_CFG=false ILLEGAL=true DEPTH=2 BURST=1 TOTAL_EXCESS=1 START_SKEW=0 TRACK_WAIT=false CANCEL_ON_FLUSH=false|read of a flushed group left the pipeline"
  "deskew_reads_first|deskew|SEND_CFG=false FLUSH_ORDER=READS_FIRST|pass"
  "deskew_reads_first_wait4|deskew|SEND_CFG=false FLUSH_ORDER=READS_FIRST WAIT_LIMIT=4|group with work waits too long for the grant slot"
  "deskew_reads_first_overflow|deskew|SEND_CFG=false FLUSH_ORDER=READS_FIRST ILLEGAL=true DEPTH=2 BURST=1 TOTAL_EXCESS=1 START_PHASES=1 START_SKEW=0 WAIT_ALWAYS=true|pass"
  "deskew_discards_first|deskew|SEND_CFG=false FLUSH_ORDER=DISCARDS_FIRST|pass"
  "deskew_discards_first_overflow|deskew|SEND_CFG=false FLUSH_ORDER=DISCARDS_FIRST ILLEGAL=true DEPTH=2 BURST=1 TOTAL_EXCESS=1 START_PHASES=1 START_SKEW=0 WAIT_ALWAYS=true|pass"
  "deskew_reserved_slot|deskew|SEND_CFG=false FLUSH_ORDER=RESERVED_SLOT|pass"
  "deskew_reserved_slot_overflow|deskew|SEND_CFG=false FLUSH_ORDER=RESERVED_SLOT ILLEGAL=true DEPTH=2 BURST=1 TOTAL_EXCESS=1 START_PHASES=1 START_SKEW=0 WAIT_ALWAYS=true|pass"
  "calendar_clean_line|calendar_switch|CRC_ERRORS=false|pass"
  "calendar_crc|calendar_switch|CRC_ERRORS=true|pass"
  "calendar_rogue|calendar_switch|ROGUE_FAR_END=true CRC_ERRORS=false|pass"
  "calendar_crc_switch_frame|calendar_switch|CRC_ERRORS=true FAIL_UNCERTAIN=false|round tagged with a calendar that the far end does not use for it"
  "calendar_crc_ca_frame|calendar_switch|CRC_ERRORS=true CA_OF_SAME_FRAME=false|switch_error in a switch that followed the handshake"
  "calendar_frame_start|calendar_switch|SWITCH_POINT=0 CRC_ERRORS=false|round tagged with a calendar that the far end does not use for it"
  "calendar_stale_ca|calendar_switch|ROGUE_FAR_END=true CRC_ERRORS=false ARMED_SWITCH=false|switch without an acknowledge not flagged by switch_error"
)

# Check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
mkdir -p "$build" || exit 1

failures=0
count=0
printf '%-30s %-8s %12s %8s  %s\n' run result states seconds outcome
for entry in "${runs[@]}"; do
  IFS='|' read -r name model overrides expected <<< "$entry"
  if [ -n "$only" ] && [ "$name" != "$only" ]; then continue; fi
  count=$((count + 1))
  source_file=$here/$model.m
  variant=$build/$name.m
  log=$build/$name.log

  # Write the variant with its constants changed
  if [ ! -f "$source_file" ]; then
    printf '%-30s %-8s %12s %8s  %s\n' "$name" FAIL - - "missing $source_file"
    failures=$((failures + 1))
    continue
  fi
  cp "$source_file" "$variant"
  bad=""
  for pair in $overrides; do
    key=${pair%%=*}
    value=${pair#*=}
    if ! grep -q "^  $key: .*;" "$variant"; then bad="$bad $key"; fi
    sed -i "s/^  $key: .*;/  $key: $value;/" "$variant"
  done
  if [ -n "$bad" ]; then
    printf '%-30s %-8s %12s %8s  %s\n' "$name" FAIL - - "no constant$bad"
    failures=$((failures + 1))
    continue
  fi

  # Generate and compile the verifier
  if ! rumur --threads "$threads" "$variant" -o "$build/$name.c" > "$build/$name.gen.log" 2>&1 \
     || ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    printf '%-30s %-8s %12s %8s  %s\n' "$name" FAIL - - "build failed, see $build/$name.gen.log"
    failures=$((failures + 1))
    continue
  fi

  # Run it under the time limit
  timeout "$limit" "$build/$name" > "$log" 2>&1
  status=$?
  summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' "$log" | tail -1)
  states=$(echo "$summary" | awk '{print $1}')
  seconds=$(echo "$summary" | sed -n 's/.* in \([0-9]*\)s\./\1/p')
  message=$(grep -A2 'The following is the error trace for the error:' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')
  if [ "$status" -eq 124 ]; then
    outcome="time limit of ${limit}s reached"
  elif grep -q 'No error found' "$log" && [ "$status" -eq 0 ]; then
    outcome=pass
  elif [ -n "$message" ]; then
    outcome=$message
  elif grep -q 'not hit' "$log"; then
    outcome="cover not hit: $(grep 'not hit' "$log" | head -1 | sed 's/^[[:space:]]*//')"
  else
    outcome="unparsed result (exit $status)"
  fi

  if [ "$outcome" = "$expected" ]; then
    result=ok
  elif [ "$expected" != pass ] && [ "$status" -ne 124 ] && [[ "$outcome" == *"$expected"* ]]; then
    result=ok
  else
    result=FAIL
    failures=$((failures + 1))
    outcome="$outcome (expected: $expected)"
  fi
  printf '%-30s %-8s %12s %8s  %s\n' "$name" "$result" "${states:--}" "${seconds:--}" "$outcome"
done

if [ "$count" -eq 0 ]; then
  echo "FAIL: no run named $only"
  exit 1
fi
echo "$count runs, $failures not as expected; logs and traces in $build"
[ "$failures" -eq 0 ]
