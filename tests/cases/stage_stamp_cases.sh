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

mkdir -p "$root/bin" "$root/checkout/signoff" "$root/checkout/scripts" "$root/orfs/flow/scripts"

# scratch checkout
# the script reads the files of the folder it runs in, so every change of
# an input is made in a copy of this one
cp -r rtl constraints flow tb model design.json Makefile "$root/checkout"
cp signoff/*.toml signoff/pending "$root/checkout/signoff"
cp scripts/*.mk scripts/stage_stamp.py "$root/checkout/scripts"
checkout=$root/checkout

# the flow's list of its variables, with a few of its names, those that
# the Makefile gives the flow on its command line among them
for name in DESIGN_CONFIG WORK_HOME FLOW_VARIANT NUM_CORES PLACE_DENSITY; do
    printf '%s:\n  description: >\n    A flow variable.\n' $name
done > "$root/orfs/flow/scripts/variables.yaml"
flow_home=$root/orfs/flow

# the cases run outside the make that called them, and without the flow's
# variables in the environment
unset MAKEFLAGS MFLAGS MAKELEVEL DESIGN_CONFIG WORK_HOME FLOW_VARIANT NUM_CORES PLACE_DENSITY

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
variant=base
stamp() {
    local tree=$1
    shift
    (cd "$checkout" && "$python" "$script" "$@" --build "$tree" --ir-before "$tree/signoff-ir-before" \
        --variant $variant --makefile Makefile $(printf -- '--makefile %s ' scripts/*.mk) \
        --set NUM_CORES=$cores --set FLOW_HOME=$flow_home --set PDK_ROOT=$root/pdk \
        --set FLOW_VARIANT=$variant --set OPENROAD=$root/bin/openroad)
}

# fake results
stage_files() {
    local name
    case $1 in
    synth)
        for name in 1_1_yosys.v 1_2_yosys.v 1_synth.odb 1_synth.sdc clock_period.txt mem.json; do
            echo $results/$variant/$name
        done
        echo $logs/$variant/1_1_yosys.log $reports/$variant/synth_stat.txt \
            $reports/$variant/synth_count.txt ;;
    floorplan)
        for name in 2_1_floorplan.odb 2_floorplan.odb 2_floorplan.sdc; do
            echo $results/$variant/$name
        done ;;
    place)
        for name in 3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb; do
            echo $results/$variant/$name
        done
        for name in flow func shift bist; do
            echo $logs/$variant/check_place_$name.log
        done ;;
    cts)
        for name in 3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 4_1_cts.odb 4_cts.odb 4_cts.sdc; do
            echo $results/$variant/$name
        done ;;
    grt)
        echo $results/$variant/5_1_grt.odb $results/$variant/5_1_grt.sdc $results/$variant/5_1_grt_held \
            $results/$variant/route.guide $reports/$variant/congestion.rpt ;;
    route)
        echo $results/$variant/5_2_route.odb $results/$variant/5_route.odb $results/$variant/5_route.sdc ;;
    gds)
        for name in 6_1_fill.odb $final; do
            echo $results/$variant/$name
        done
        echo $logs/$variant/6_report.log ;;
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
# the stage's recipe is replaced by writing its results. The check exits
# with 0 for a stage kept and 3 for one redone; any other status stops.
make_stage() {
    local tree=$1 name=$2 path status=0
    stamp "$tree" check $name || status=$?
    if [ $status = 3 ]; then
        for path in $(stage_files $name); do
            mkdir -p "$(dirname "$tree/$path")"
            echo $name $variant > "$tree/$path"
        done
    elif [ $status != 0 ]; then
        return $status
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
: > "$root/empty/stamps/common/eco"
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

# a record that is not text, which counts as damaged, after which the
# record written anew must keep every stage
cp -a "$root/build" "$root/bytes"
printf '\377\376 grt\n' > "$root/bytes/stamps/base/grt"
make_all "$root/bytes"
expect "$root/bytes" grt
expect_line "$root/bytes" "grt redone: record damaged"
mv "$root/bytes.log" "$root/bytes_first.log"
make_all "$root/bytes"
expect "$root/bytes" none

# another flow variant
# the folders of post-route, eco, ir-before and hotspot are shared by every
# variant, so once another variant has run them the base build redoes
# them, while its own stages before them are kept
cp -a "$root/build" "$root/variant"
variant=alt make_all "$root/variant"
expect "$root/variant" synth
mv "$root/variant.log" "$root/variant_alt.log"
make_all "$root/variant"
expect "$root/variant" post-route
expect_line "$root/variant" "post-route redone: inputs of synth changed"
grep -qx "hotspot base" "$root/variant/$results/hotspot/6_final.odb" || fail "the hot-spot stage keeps the alt chip"

# the model of the bench and the pending list, which the sign-off run
# before the hot-spot stage reads
for file in model/roc_model_pkg.sv signoff/pending; do
    rm -rf "$root/reads"
    cp -r "$root/checkout" "$root/reads"
    echo "# changed" >> "$root/reads/$file"
    tree=$root/reads_$(basename $file)
    cp -a "$root/build" "$tree"
    checkout=$root/reads make_all "$tree"
    expect "$tree" ir-before
    expect_line "$tree" "ir-before redone: inputs of ir-before changed"
done

# a source dated in the future
# the results of the stages kept cannot be dated ahead of it, so the check
# fails and names it, rather than keeping the stage
cp -r "$root/checkout" "$root/ahead_checkout"
touch -d tomorrow "$root/ahead_checkout/flow/cts.tcl"
cp -a "$root/build" "$root/ahead"
status=0
checkout=$root/ahead_checkout stamp "$root/ahead" check grt > "$root/ahead.log" 2>&1 || status=$?
test $status != 0 -a $status != 3 || fail "$root/ahead.log: the check ends with $status"
grep '^stage_stamp: FAIL flow/cts.tcl is dated in the future' "$root/ahead.log" ||
    fail "$root/ahead.log: no source named"

# the stage rule of the Makefile
# make runs the rule as the Makefile writes it, with a stage recipe that
# leaves a mark in place of the flow's: a stage kept runs nothing, one
# redone runs its recipe and is recorded, a check that fails stops make
# before the recipe, and under make -n the check only prints. The rule is
# the GNUmakefile of a copy of the checkout, which make reads before the
# Makefile, so that the stage's sub-make finds the mark's recipe too.
cp -r "$root/checkout" "$root/ruled"
awk '/^STAGES = / { on = 1 } on { print } /^\$\(STAGES\):/ { rule = 1 } rule && /^$/ { exit }' Makefile \
    > "$root/ruled/GNUmakefile"
grep -q '^\$(STAGES):' "$root/ruled/GNUmakefile" || fail "the Makefile has no stage rule"
printf '%s\n' 'BUILD = $(TREE)' 'IR_BEFORE_RUN = $(TREE)/signoff-ir-before' \
    '$(STAGES:%=%-stage):' '	echo $(@:-stage=) >> $(TREE).ran' >> "$root/ruled/GNUmakefile"
stage_make() {
    local tree=$1
    shift
    (cd "$root/ruled" && TREE=$tree FLOW_HOME=$flow_home PDK_ROOT=$root/pdk OPENROAD=$root/bin/openroad \
        NUM_CORES=$cores FLOW_VARIANT=$variant make --no-print-directory "$@")
}
cp -a "$root/build" "$root/rule"
rm "$root/rule/$results/base/4_cts.odb"
cp -a "$root/rule" "$root/rule_dry"
cp -a "$root/build" "$root/rule_stop"
stage_make "$root/rule" cts > "$root/rule.log" 2>&1 || fail "$root/rule.log: make fails on a stage redone"
stage_make "$root/rule" place >> "$root/rule.log" 2>&1 || fail "$root/rule.log: make fails on a stage kept"
test "$(cat "$root/rule.ran")" = cts || fail "$root/rule.ran: make runs $(xargs < "$root/rule.ran")"
grep -q '^cts ' "$root/rule/stamps/base/cts" || fail "$root/rule: make records no stamp"
stage_make "$root/rule_dry" -n cts > "$root/rule_dry.log" 2>&1 || fail "$root/rule_dry.log: make -n fails"
grep -q '^stage cts redone' "$root/rule_dry.log" || fail "$root/rule_dry.log: make -n checks nothing"
test ! -e "$root/rule_dry.ran" -a ! -e "$root/rule_dry/stamps/base/cts.pending" || fail "make -n runs the stage"
cmp -s "$root/build/stamps/base/cts" "$root/rule_dry/stamps/base/cts" || fail "make -n changes the record"
rm -r "$root/rule_stop/stamps/base"
: > "$root/rule_stop/stamps/base"
if stage_make "$root/rule_stop" cts > "$root/rule_stop.log" 2>&1; then
    fail "$root/rule_stop.log: make goes on after the check failed"
fi
test ! -e "$root/rule_stop.ran" || fail "$root/rule_stop.log: make runs the stage after the check failed"

# settings from make
# the thread count on make's command line, as in make signoff
# NUM_CORES=8, and a sub-make given the flow's command line leave the
# stamps of make stage-status as the script's own; a flow variable in the
# environment changes them, and without the flow's list of its variables
# the script fails
cp -r "$root/checkout" "$root/made"
mkdir "$root/made/build"
cp -a "$root/build" "$root/made/build/flow"
cp -a "$root/build/signoff-ir-before" "$root/build/signoff-ir-before.log" "$root/made/build"
made() {
    (cd "$root/made" && FLOW_HOME=$flow_home PDK_ROOT=$root/pdk OPENROAD=$root/bin/openroad \
        make -s --no-print-directory "$@")
}
printf 'status:\n\t@$(MAKE) --no-print-directory -C %s stage-status %s\n' "$root/made" \
    "DESIGN_CONFIG=$root/made/flow/config.mk WORK_HOME=$root/made/build/flow FLOW_VARIANT=base NUM_CORES=8" \
    > "$root/sub.mk"
checkout=$root/made stamp "$root/made/build/flow" status > "$root/made_script.log" 2>&1
test "$(grep -c ' kept  *inputs unchanged' "$root/made_script.log")" = 11 || fail "$root/made_script.log keeps not all"
made stage-status NUM_CORES=8 FLOW_VARIANT=base > "$root/made_top.log" 2>&1
cmp "$root/made_script.log" "$root/made_top.log" || fail "$root/made_top.log: make's command line changes the stamps"
made -f "$root/sub.mk" > "$root/made_sub.log" 2>&1
cmp "$root/made_script.log" "$root/made_sub.log" || fail "$root/made_sub.log: a sub-make changes the stamps"
PLACE_DENSITY=0.7 made stage-status > "$root/made_env.log" 2>&1
grep -q '^synth  *redo  *inputs of synth changed' "$root/made_env.log" ||
    fail "$root/made_env.log: the environment is not seen"
if flow_home=$root/none checkout=$root/made stamp "$root/made/build/flow" status > "$root/made_none.log" 2>&1; then
    fail "$root/made_none.log: the script runs without the flow's variables"
fi
grep -q '^stage_stamp: FAIL .*variables.yaml cannot be read' "$root/made_none.log" ||
    fail "$root/made_none.log says nothing"

echo "stage_stamp keeps a recorded build, and redoes from the right stage after a new thread count,"
echo "a changed file, a missing result, an empty, cut or undecodable record, a run of another"
echo "variant and a change to what the sign-off run reads; it stops on a source dated in the"
echo "future, the Makefile's rule stops on a failed check, and make's own settings keep the stamps"
