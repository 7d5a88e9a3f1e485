#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_WORK:-$here/../build/murphi}
threads=2
limit=300

for tool in rumur cc timeout sed; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found (rumur comes from the Debian package rumur)"
    exit 1
  fi
done
mkdir -p "$work" || { echo "FAIL: cannot create $work"; exit 1; }

# name, model, expected outcome, pattern the outcome must show, constant edits
# Every edit names a line that must exist in the model, so a renamed constant
# fails the run instead of checking the unchanged model.
list='
messages        dcm_messages.m pass           -
messages_share  dcm_messages.m pass           -                                     VBNS:1:2 RESETS:1:0 DUPLICATES:true:false
messages_v1     dcm_messages.m counterexample free.block.given.while                VARIANT:0:1
messages_v2     dcm_messages.m counterexample unexpected.acknowledgment              VARIANT:0:2
messages_v3     dcm_messages.m counterexample unexpected.acknowledgment              VARIANT:0:3
messages_v4     dcm_messages.m counterexample every.mapping.has.its.owner.record     VARIANT:0:4 VBNS:1:2 RESETS:1:0 DUPLICATES:true:false
messages_v5     dcm_messages.m counterexample unexpected.acknowledgment              VARIANT:0:5
messages_v6     dcm_messages.m counterexample response.carrying.the.block.still     VARIANT:0:6
messages_v7     dcm_messages.m counterexample liveness.property.*every.release       VARIANT:0:7
pipeline        dcm_pipeline.m pass           -
pipeline_v2     dcm_pipeline.m counterexample node.freed.while.a.walk                VARIANT:0:2
pipeline_v3     dcm_pipeline.m counterexample block.still.in.the.pipelines           VARIANT:0:3
pipeline_v4     dcm_pipeline.m counterexample block.still.in.the.pipelines           VARIANT:0:4
pipeline_v5     dcm_pipeline.m counterexample node.freed.while.a.walk                VARIANT:0:5
'

printf '%-16s %-15s %-22s %10s %8s\n' run expected result states seconds

echo "$list" | {
failed=0
count=0
while read -r name model expected pattern edits; do
  [ -z "$name" ] && continue
  if [ $# -gt 0 ]; then
    case " $* " in *" $name "*) ;; *) continue ;; esac
  fi
  count=$((count + 1))

  source="$work/$name.m"
  log="$work/$name.log"
  result=""
  cp "$here/$model" "$source" || result="FAIL no model"

  # CONSTANT EDITS
  for edit in $edits; do
    [ -n "$result" ] && break
    constant=${edit%%:*}
    rest=${edit#*:}
    old=${rest%%:*}
    new=${rest#*:}
    if ! grep -q "^  $constant: $old;" "$source"; then
      result="FAIL edit $constant"
    else
      sed -i "s/^  $constant: $old;/  $constant: $new;/" "$source"
    fi
  done

  # BUILD
  if [ -z "$result" ]; then
    if ! rumur --threads "$threads" --output "$work/$name.c" "$source" >"$work/$name.rumur.log" 2>&1; then
      result="FAIL rumur"
    elif ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >"$work/$name.cc.log" 2>&1; then
      result="FAIL cc"
    fi
  fi

  # CHECK
  states="-"
  seconds="-"
  if [ -z "$result" ]; then
    start=$(date +%s)
    timeout "$limit" "$work/$name" >"$log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
    [ -z "$states" ] && states="-"

    if [ "$code" -eq 124 ]; then
      result="FAIL timeout"
    elif [ "$expected" = pass ]; then
      if [ "$code" -eq 0 ] && grep -q "No error found" "$log" && [ "$states" != "-" ]; then
        result="pass"
      else
        result="FAIL error"
      fi
    else
      if [ "$code" -ne 0 ] && grep -q "error(s) found" "$log" && grep -q "$pattern" "$log"; then
        result="counterexample"
      else
        result="FAIL no counterexample"
      fi
    fi
  fi

  printf '%-16s %-15s %-22s %10s %8s\n' "$name" "$expected" "$result" "$states" "$seconds"
  case "$result" in FAIL*) echo "  see $work/$name.*log"; failed=1 ;; esac
done
if [ "$count" -eq 0 ]; then
  echo "FAIL: no run matches $*"
  failed=1
fi
exit $failed
}
