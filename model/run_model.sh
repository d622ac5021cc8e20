#!/bin/sh
# Check one Murphi model
#
# usage: run_model.sh MODEL NAME EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or "fail:TEXT" for a faulty variant that must fail with TEXT.

model=$1
name=$2
expect=$3
shift 3
build=${BUILD:-../build/credit/model}
limit=${TIME_LIMIT:-300}

# Install rumur from the Debian package when it is missing
if ! command -v rumur >/dev/null 2>&1 && [ "$(id -u)" = 0 ]; then
    echo "$name: installing the rumur package"
    (apt-get update && apt-get install -y rumur) > /dev/null 2>&1
fi

# Find the tools
for tool in rumur gcc timeout; do
    if ! command -v $tool >/dev/null 2>&1; then
        echo "$name: FAIL, $tool not found"
        exit 1
    fi
done

# Set the variant's constants
mkdir -p "$build"
cp "$model" "$build/$name.m" || exit 1
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant: .*;" "$build/$name.m"; then
        echo "$name: FAIL, constant $constant not found in $model"
        exit 1
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$build/$name.m"
done

# Generate and compile the verifier
echo "$name: generating verifier ($*)"
rumur --version > "$build/$name.version" 2>&1
if ! rumur --threads ${THREADS:-2} --pack-state off --output "$build/$name.c" "$build/$name.m" > "$build/$name.generate" 2>&1; then
    cat "$build/$name.generate"
    echo "$name: FAIL, rumur could not translate the model"
    exit 1
fi
if ! gcc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "$name: FAIL, verifier does not compile"
    exit 1
fi

# Run the verifier
echo "$name: checking, limit ${limit} s"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -A2 '^State Space Explored:' "$build/$name.log" | grep 'states,' | sed 's/^[[:space:]]*//')

if [ $status -eq 124 ]; then
    echo "$name: FAIL, no result within $limit s"
    exit 1
fi

# Judge the result
case $expect in
pass)
    if [ $status -eq 0 ] && grep -q 'No error found\.' "$build/$name.log" && [ -n "$explored" ]; then
        echo "$name: PASS, $explored (wall $seconds s)"
        exit 0
    fi
    grep -A3 'error trace for' "$build/$name.log" | sed -n '3p'
    grep 'not hit' "$build/$name.log"
    echo "$name: FAIL, see $build/$name.log"
    exit 1
    ;;
fail:*)
    text=${expect#fail:}
    if [ $status -eq 1 ] && grep -q 'End of the error trace\.' "$build/$name.log" &&
       grep -A3 'error trace for' "$build/$name.log" | grep -qF "$text"; then
        echo "$name: fails as it must ($text), $explored"
        exit 0
    fi
    echo "$name: FAIL, the faulty variant did not fail with \"$text\""
    exit 1
    ;;
*)
    echo "$name: FAIL, unknown expectation $expect"
    exit 1
    ;;
esac
