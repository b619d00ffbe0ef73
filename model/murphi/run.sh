#!/bin/sh
# Build one model with rumur, run it, and check that it passes or fails as expected.
# usage: run.sh MODEL.m BUILD_DIR NAME THREADS EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or an extended regular expression that the error must match.

set -u

model=$1
build=$2
name=$3
threads=$4
expect=$5
shift 5

cc_cmd=${CC:-cc}
cflags=${CFLAGS:--O2 -mcx16}
limit=${LIMIT:-300}

command -v rumur >/dev/null 2>&1 || { echo "$name: FAIL, rumur is not installed (apt-get install rumur)"; exit 1; }
command -v "$cc_cmd" >/dev/null 2>&1 || { echo "$name: FAIL, no C compiler $cc_cmd"; exit 1; }
mkdir -p "$build" || exit 1

# variant source
source=$build/$name.m
cp "$model" "$source" || exit 1
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    count=$(grep -c "^  $constant: [^;]*;" "$source")
    if [ "$count" != 1 ]; then
        echo "$name: FAIL, constant $constant found $count times in $model"
        exit 1
    fi
    sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$source"
done

# A broken variant may leave scenarios unreached, and an unreached cover would
# hide the error that it is meant to show.
if [ "$expect" != pass ]; then
    sed -i '/^-- Scenarios that the run must reach/,$d' "$source"
fi

rumur --quiet --threads "$threads" --output "$build/$name.c" "$source" || { echo "$name: FAIL, rumur rejected $source"; exit 1; }
$cc_cmd $cflags -o "$build/$name" "$build/$name.c" -lpthread || { echo "$name: FAIL, $build/$name.c did not compile"; exit 1; }

log=$build/$name.log
start=$(date +%s)
timeout "$limit" "$build/$name" >"$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
error=$(sed -n '/error trace for the error:/{n;n;p;}' "$log" | head -n 1 | sed 's/^[[:space:]]*//')
if [ -z "$error" ]; then
    error=$(grep -o 'liveness property "[^"]*" violated' "$log" | head -n 1)
fi
if [ -z "$error" ]; then
    error=$(grep -o 'cover "[^"]*" not hit' "$log" | head -n 1)
fi

if [ "$status" = 124 ]; then
    echo "$name: FAIL, ran past $limit s ($log)"
    exit 1
fi

if [ "$expect" = pass ]; then
    if [ "$status" = 0 ] && grep -q "No error found" "$log"; then
        echo "$name: PASS, no error in $states states, $seconds s"
        exit 0
    fi
    echo "$name: FAIL, ${error:-exit status $status} ($log)"
    exit 1
fi

if [ "$status" != 0 ] && printf '%s\n' "$error" | grep -Eq "$expect"; then
    echo "$name: PASS, fails as expected with \"$error\" after $states states, $seconds s"
    exit 0
fi
echo "$name: FAIL, expected an error matching /$expect/, got \"${error:-exit status $status}\" ($log)"
exit 1
