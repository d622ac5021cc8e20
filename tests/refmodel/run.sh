#!/bin/sh
# Reference model unit tests
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=$root/tests/refmodel
out=${REFMODEL_BUILD:-$root/build/refmodel}
mkdir -p "$out"
flags="-std=c++17 -O2 -Wall -Wextra -Werror"
sources="$source_dir/gateway.cpp $source_dir/frames.cpp"

# Build the model library and the test runner
echo "build: reference model library"
g++ $flags -c "$source_dir/gateway.cpp" -o "$out/gateway.o" || exit 1
g++ $flags -c "$source_dir/frames.cpp" -o "$out/frames.o" || exit 1
ar rcs "$out/librefmodel.a" "$out/gateway.o" "$out/frames.o" || exit 1
echo "build: unit tests"
g++ $flags -o "$out/test_refmodel" "$source_dir/test_refmodel.cpp" "$out/librefmodel.a" || exit 1

# Run every test
echo "run: unit tests"
"$out/test_refmodel"
status=$?

# The checksum tests must fail on a planted compensation fault
echo "build: planted compensation fault"
g++ -std=c++17 -O2 -DREFMODEL_PLANTED_FAULT -o "$out/test_refmodel_planted" "$source_dir/test_refmodel.cpp" $sources || exit 1
echo "run: checksum tests on the planted fault, each must fail"
for test in compensation_field_positions compensation_segment_cuts compensation_three_segments scrub_compensation \
    straddle_trailing_word_next_segment; do
    "$out/test_refmodel_planted" "$test" > "$out/planted_$test.log" 2>&1
    if grep -q "^  FAIL $test (" "$out/planted_$test.log" && grep -q "^0 passed, 1 failed$" "$out/planted_$test.log"; then
        echo "planted fault: $test failed as required"
    else
        echo "planted fault: $test did not fail on its checks"
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "refmodel: pass"
else
    echo "refmodel: FAIL"
fi
exit $status
