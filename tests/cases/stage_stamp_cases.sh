#!/bin/bash
set -eu

rm -rf "$1"
mkdir -p "$1"
root=$(cd "$1" && pwd)
script=$PWD/scripts/stage_stamp.py
stages="synth floorplan place cts grt route gds post-route eco ir-before hotspot"
results=results/ihp-sg13g2/roc_chip
logs=logs/ihp-sg13g2/roc_chip
reports=reports/ihp-sg13g2/roc_chip
final="6_final.odb 6_final.def 6_final.spef 6_final.sdc 6_final.gds"

mkdir -p "$root/bin" "$root/checkout/signoff" "$root/checkout/scripts"

# scratch checkout
# the script reads the files of the folder it runs in, so every change of
# an input is made in a copy of this one
cp -r rtl constraints flow tb design.json Makefile "$root/checkout"
cp signoff/*.toml "$root/checkout/signoff"
cp scripts/*.mk "$root/checkout/scripts"
checkout=$root/checkout

# tool stubs
# the version of the sign-off command takes about a second to print, which
# every check would pay
for tool in klayout signoff openroad; do
    printf '#!/bin/sh\necho %s 1.0\n' $tool > "$root/bin/$tool"
    chmod +x "$root/bin/$tool"
done
export PATH=$root/bin:$PATH

# the interpreter is called by its own path, because a version manager's
# shim in front of it takes a tenth of a second on every call
python=$(python3 -c 'import sys; print(sys.executable)')
cores=8
stamp() {
    local tree=$1
    shift
    (cd "$checkout" && "$python" "$script" "$@" --build "$tree" --ir-before "$tree/signoff-ir-before" \
        --makefile Makefile $(printf -- '--makefile %s ' scripts/*.mk) \
        --set NUM_CORES=$cores --set FLOW_HOME=$root/orfs/flow --set PDK_ROOT=$root/pdk \
        --set FLOW_VARIANT=base --set OPENROAD=$root/bin/openroad)
}

# fake results
stage_files() {
    local name
    case $1 in
    synth)
        for name in 1_1_yosys.v 1_2_yosys.v 1_synth.odb 1_synth.sdc clock_period.txt mem.json; do
            echo $results/base/$name
        done
        echo $logs/base/1_1_yosys.log $reports/base/synth_stat.txt $reports/base/synth_count.txt ;;
    floorplan)
        echo $results/base/2_1_floorplan.odb $results/base/2_floorplan.odb $results/base/2_floorplan.sdc ;;
    place)
        echo $results/base/3_1_place_gp_skip_io.odb $results/base/3_2_place_iop.odb $results/base/3_3_place_gp.odb
        for name in flow func shift bist; do
            echo $logs/base/check_place_$name.log
        done ;;
    cts)
        for name in 3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 4_1_cts.odb 4_cts.odb 4_cts.sdc; do
            echo $results/base/$name
        done ;;
    grt)
        echo $results/base/5_1_grt.odb $results/base/5_1_grt.sdc $results/base/5_1_grt_held \
            $results/base/route.guide $reports/base/congestion.rpt ;;
    route)
        echo $results/base/5_2_route.odb $results/base/5_route.odb $results/base/5_route.sdc ;;
    gds)
        for name in 6_1_fill.odb $final; do
            echo $results/base/$name
        done
        echo $logs/base/6_report.log ;;
    post-route)
        for name in $final; do
            echo $results/post_route/$name
        done ;;
    eco|hotspot)
        for name in $final 6_2_sealed.gds; do
            echo $results/$1/$name
        done ;;
    ir-before)
        echo signoff-ir-before/ir/VDD.voltage.csv signoff-ir-before/ir/VSS.voltage.csv signoff-ir-before.log ;;
    esac
}

# one stage as make runs it
# the stage's recipe is replaced by writing its results
make_stage() {
    local tree=$1 name=$2 path
    if ! stamp "$tree" check $name; then
        for path in $(stage_files $name); do
            mkdir -p "$(dirname "$tree/$path")"
            echo $name > "$tree/$path"
        done
    fi
    stamp "$tree" record $name
}

make_all() {
    local name
    for name in $stages; do
        make_stage "$1" $name
    done > "$1.log" 2>&1
}

fail() {
    echo "FAIL $*"
    exit 1
}

# stages before the first one given kept, and it and every later one redone
expect() {
    local log=$1.log first=$2 verdict=kept expected="" found name
    for name in $stages; do
        if [ $name = "$first" ]; then
            verdict=redone
        fi
        expected="$expected $name $verdict"
    done
    found=$(sed -n 's/^stage \([^ ]*\) \([a-z]*\):.*/\1 \2/p' "$log" | xargs)
    if [ "$found" != "${expected# }" ]; then
        fail "$log gives: $found"
    fi
}

# a stage's line with its reason
expect_line() {
    grep "^stage $2" "$1.log" || fail "$1.log has no line 'stage $2'"
}

# empty build
make_all "$root/build"
expect "$root/build" synth
test "$(grep -c '^stage .* redone: no record$' "$root/build.log")" = 11 || fail "$root/build.log gives other reasons"

# recorded build
# the synth result is dated after the floorplan's, and both before the
# sources, so that the kept stages must date them ahead in stage order
cp -a "$root/build" "$root/kept"
touch -d 2000-01-02 "$root/kept/$results/base/1_synth.odb"
touch -d 2000-01-01 "$root/kept/$results/base/2_floorplan.odb"
make_all "$root/kept"
expect "$root/kept" none
expect_line "$root/kept" "synth kept: inputs unchanged"
kept=$root/kept/$results
test $kept/base/1_synth.odb -nt "$checkout/flow/config.mk" || fail "synth result not dated ahead of the sources"
test $kept/base/1_synth.odb -ot $kept/base/2_floorplan.odb || fail "synth result not dated before the floorplan's"
test $kept/base/2_floorplan.odb -ot $kept/hotspot/6_final.odb || fail "floorplan result not dated before the hot-spot stage's"

# another thread count
cp -a "$root/build" "$root/cores"
cores=2 make_all "$root/cores"
expect "$root/cores" synth
expect_line "$root/cores" "synth redone: inputs of synth changed"

# a file that only the clock tree stage reads
cp -r "$root/checkout" "$root/changed"
echo "# changed" >> "$root/changed/flow/cts.tcl"
cp -a "$root/build" "$root/cts"
checkout=$root/changed make_all "$root/cts"
expect "$root/cts" cts
expect_line "$root/cts" "cts redone: inputs of cts changed"
expect_line "$root/cts" "grt redone: cts redone since"

# a missing result of the clock tree stage
cp -a "$root/build" "$root/missing"
rm "$root/missing/$results/base/4_cts.odb"
make_all "$root/missing"
expect "$root/missing" cts
expect_line "$root/missing" "cts redone: missing results/4_cts.odb"

# an empty record
cp -a "$root/build" "$root/empty"
: > "$root/empty/stamps/base/eco"
make_all "$root/empty"
expect "$root/empty" eco
expect_line "$root/empty" "eco redone: record damaged"

# a record cut short inside the stage name of its last line, after which
# the record written anew must keep every stage
cp -a "$root/build" "$root/cut"
head -c -67 "$root/build/stamps/base/cts" > "$root/cut/stamps/base/cts"
make_all "$root/cut"
expect "$root/cut" cts
expect_line "$root/cut" "cts redone: record damaged"
mv "$root/cut.log" "$root/cut_first.log"
make_all "$root/cut"
expect "$root/cut" none

# a record cut short after a failed run
# a run with the changed clock tree script fails, leaving its stamp
# pending. A run with the old script over the damaged record must record
# its own stamp, so that the changed script does not keep its results.
cp -a "$root/build" "$root/stale"
checkout=$root/changed stamp "$root/stale" check cts > "$root/stale.log" 2>&1 || true
head -c -67 "$root/build/stamps/base/cts" > "$root/stale/stamps/base/cts"
make_stage "$root/stale" cts >> "$root/stale.log" 2>&1
checkout=$root/changed stamp "$root/stale" check cts --dry-run >> "$root/stale.log" 2>&1 || true
tail -1 "$root/stale.log" | grep '^stage cts redone' || fail "$root/stale.log keeps the old script's results"

echo "stage_stamp keeps a recorded build, and redoes from the right stage after a new thread count,"
echo "a changed file, a missing result and an empty or cut record"
