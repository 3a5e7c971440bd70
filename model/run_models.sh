#!/bin/bash
# Murphi model checks

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
models=$root/model/murphi
work=$root/build/model/murphi
threads=2
limit=300
failures=0
mkdir -p "$work"

# check the tools
for tool in rumur cc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "run_models: FAIL, $tool is not installed (apt-get install rumur)"
        exit 1
    fi
done

# Write NAME.m from MODEL with each CONSTANT=VALUE applied, build and run it.
# EXPECT is "pass", or the text of the error that the run must end with.
run() {
    local name=$1 model=$2 expect=$3
    shift 3
    local source=$work/$name.m log=$work/$name.log
    cp "$models/$model" "$source"
    for setting in "$@"; do
        local constant=${setting%%=*} value=${setting#*=}
        if ! grep -q "^  $constant: [^;]*;" "$source"; then
            echo "model $name: FAIL, constant $constant not found in $model"
            failures=$((failures + 1))
            return
        fi
        sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$source"
    done

    echo "model $name: building ($model${*:+, }$*)"
    if ! rumur --threads "$threads" --deadlock-detection stuttering --output "$work/$name.c" "$source" \
            > "$work/$name.rumur.log" 2>&1 \
        || ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1; then
        echo "model $name: FAIL, build failed (see $work/$name.rumur.log and $name.cc.log)"
        failures=$((failures + 1))
        return
    fi

    echo "model $name: checking, at most $limit s"
    local start=$SECONDS
    timeout "$limit" "$work/$name" > "$log" 2>&1
    local status=$? seconds=$((SECONDS - start))
    local states
    states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -1)
    if [ "$status" -eq 124 ]; then
        echo "model $name: FAIL, did not finish in $limit s"
        failures=$((failures + 1))
        return
    fi
    if [ -z "$states" ]; then
        echo "model $name: FAIL, no state count in the log (exit $status)"
        failures=$((failures + 1))
        return
    fi

    # rumur counts a cover that was not reached as an error, and the cover check below decides on
    # those, because a cover may be reachable at one size only
    local found errors unreached
    found=$(grep -A2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')
    errors=$(grep -o '[0-9]* error(s) found' "$log" | grep -o '^[0-9]*')
    unreached=$(grep -c 'cover "[^"]*" not hit' "$log")
    if [ "$expect" = pass ]; then
        if [ -z "$found" ] && { grep -q 'No error found' "$log" || [ "${errors:-0}" -eq "$unreached" ]; }; then
            echo "model $name: PASS, $states in $seconds s"
            grep -o 'cover "[^"]*" \(hit [0-9]* times\|not hit\)' "$log" >> "$work/${model%.m}.covers"
        else
            echo "model $name: FAIL, ${found:-exit $status} ($states in $seconds s)"
            failures=$((failures + 1))
        fi
    else
        if [ "$status" -ne 0 ] && [[ "$found" == *"$expect"* ]]; then
            echo "model $name: counterexample as expected, $found ($states in $seconds s)"
        else
            echo "model $name: FAIL, expected '$expect', got '${found:-no error}' ($states in $seconds s)"
            failures=$((failures + 1))
        fi
    fi
}

# Fail on a cover that no passing run of MODEL reached.
check_covers() {
    local model=$1 covers=$work/${1%.m}.covers
    local expected
    expected=$(grep -c '^[[:space:]]*cover\b' "$models/$model")
    if [ ! -s "$covers" ]; then
        echo "model ${model%.m}: FAIL, no cover report"
        failures=$((failures + 1))
        return
    fi
    local names
    names=$(sed 's/^cover \("[^"]*"\).*/\1/' "$covers" | sort -u)
    if [ "$(echo "$names" | wc -l)" -ne "$expected" ]; then
        echo "model ${model%.m}: FAIL, $expected covers in the model, $(echo "$names" | wc -l) reported"
        failures=$((failures + 1))
    fi
    while read -r name; do
        local hits
        hits=$(grep -F "cover $name hit" "$covers" | awk '{sum += $(NF - 1)} END {print sum + 0}')
        if [ "$hits" -eq 0 ]; then
            echo "model ${model%.m}: FAIL, cover $name never reached"
            failures=$((failures + 1))
        else
            echo "model ${model%.m}: cover $name reached $hits times"
        fi
    done <<< "$names"
}

rm -f "$work"/*.covers

# check the unit messages at two sizes
run messages sib_messages.m pass
run messages_jump sib_messages.m pass PICTURE_JUMP=true NSLOT=1 COLS=1 NCTU=2
check_covers sib_messages.m

# check the reader pipeline, with four and two scaling lanes
run reader_pipe sib_reader_pipe.m pass
run reader_pipe_two_lanes sib_reader_pipe.m pass LANE_CLOCKS=2
run reader_pipe_commit_with_hold sib_reader_pipe.m pass COMMIT_BEFORE_HOLD_DRAINS=true
check_covers sib_reader_pipe.m

# show that the checks fail on each design choice that was rejected
run messages_vb_parity_from_number sib_messages.m "validity read differs from the committed word" \
    VB_PARITY_FROM_NUMBER=true PICTURE_JUMP=true NSLOT=1 COLS=1 NCTU=2
run messages_slot_from_first_store sib_messages.m "deadlock" SLOT_HELD_FROM_FIRST_STORE=true
run messages_bank_kept_after_drain sib_messages.m "deadlock" BANK_KEPT_AFTER_DRAIN=true
run messages_bank_kept_after_pass sib_messages.m "bank not held for its picture" \
    BANK_KEPT_AFTER_PASS=true PICTURE_JUMP=true NSLOT=1 COLS=1 NCTU=2
run messages_mark_kept_one_ahead sib_messages.m "bank write for a coming picture left released" \
    MARK_KEPT_AHEAD=1 PICTURE_JUMP=true NSLOT=1 COLS=1 NCTU=2
run messages_release_at_change_only sib_messages.m "bank not held for its picture" \
    RELEASE_PASSED_AT_CHANGE_ONLY=true PICTURE_JUMP=true NSLOT=1 COLS=1 NCTU=2
run messages_release_at_change_only_unchecked sib_messages.m "deadlock" \
    RELEASE_PASSED_AT_CHANGE_ONLY=true CHECK_BANK_OWNER=false PICTURE_JUMP=true NSLOT=1 COLS=1 NCTU=2
run messages_fetch_chooses_at_row_end sib_messages.m "deadlock" \
    FETCH_CHOOSES_AT_ROW_END=true PICTURE_JUMP=true NSLOT=1 COLS=1 NCTU=2
run reader_pipe_no_bypass sib_reader_pipe.m "concealed record late after its turn" NO_COMMIT_BYPASS=true
run reader_pipe_vb_writer_first sib_reader_pipe.m "concealed record late after its turn" VB_WRITER_FIRST=true

if [ "$failures" -ne 0 ]; then
    echo "run_models: FAIL, $failures problems"
    exit 1
fi
echo "run_models: PASS"
