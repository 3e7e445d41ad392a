#!/bin/sh
set -eu

build_dir=${BUILD:-build}
signoff_dir=${SIGNOFF_DIR:-$build_dir/signoff/bdet}
work_dir=$build_dir/unit_paths
input_dir=$work_dir/input
threads=${THREADS:-4}
corners="slow_1p08V_125C fast_1p32V_m40C"

fail() {
    echo "ERROR: $*" >&2
    exit 1
}

# SIGN-OFF INPUTS
# The sign-off folder is rebuilt by every sign-off run, so its layout, parasitics and the
# Liberty files that its timing read are copied first and read only from the copy. The
# copy replaces the last one only once it is complete.
copy_dir=$input_dir.new
rm -rf "$copy_dir"
mkdir -p "$copy_dir"
for file in layout/final.odb report.json; do
    [ -f "$signoff_dir/$file" ] || fail "$signoff_dir/$file is missing"
    cp "$signoff_dir/$file" "$copy_dir/"
done
for corner in $corners; do
    mkdir -p "$copy_dir/$corner"
    spef=$signoff_dir/parasitics/$corner.spef
    [ -f "$spef" ] || fail "$spef is missing"
    cp "$spef" "$copy_dir/$corner/"

    # Sign-off's timing script of the corner names the Liberty files that it read.
    timing=$signoff_dir/timing/func/$corner/sta.tcl
    [ -f "$timing" ] || fail "$timing is missing"
    libraries=$(sed -n 's/^set ::so::libs \[list \(.*\)\]$/\1/p' "$timing" | tr -d '"')
    [ -n "$libraries" ] || fail "no Liberty list in $timing"
    for library in $libraries; do
        [ -f "$library" ] || fail "$library, read by sign-off at $corner, is missing"
        cp "$library" "$copy_dir/$corner/"
    done
done
rm -rf "$input_dir"
mv "$copy_dir" "$input_dir"

# PATHS BY UNIT
for corner in $corners; do
    log=$work_dir/$corner.log
    BUILD=$build_dir UNIT_PATHS_CORNER=$corner \
        openroad -no_splash -no_init -threads "$threads" -exit -log "$log" flow/unit_paths.tcl > /dev/null \
        || { tail -20 "$log"; fail "unit_paths.tcl failed at $corner, see $log"; }
    grep '^SANITY' "$log"
done

cat "$work_dir/setup_slow_1p08V_125C.txt" "$work_dir/hold_fast_1p32V_m40C.txt" > "$work_dir/unit_paths.txt"
cat "$work_dir/setup_slow_1p08V_125C.rst" "$work_dir/hold_fast_1p32V_m40C.rst" > "$work_dir/unit_paths.rst"
cat "$work_dir/unit_paths.txt"
