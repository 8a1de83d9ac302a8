#!/usr/bin/env bash
# Negative test of the floorplan check

set -euo pipefail

work=${CHECK_WORK:?set CHECK_WORK to a scratch folder}
floorplan=${CHECK_FLOORPLAN_DEF:?}
placed=${CHECK_PLACED_DEF:?}
routed=${CHECK_ROUTED_DEF:-}
openroad=${OPENROAD:-openroad}
settings=flow/settings.tcl
failures=0
mkdir -p "$work"

# Run the check on one set of inputs and compare with the expected verdict
# A routed DEF is checked too where a case gives one.
run_check() {
  local name=$1 floorplan_def=$2 placed_def=$3 settings_file=$4 expected=$5 routed_def=${6:-}
  local log=$work/$name.log
  local routed_env=()
  if [[ -n $routed_def ]]; then
    routed_env=(CHECK_ROUTED_DEF="$routed_def")
  fi
  echo "Checking $name"
  if env CHECK_FLOORPLAN_DEF="$floorplan_def" CHECK_PLACED_DEF="$placed_def" CHECK_SETTINGS="$settings_file" \
      "${routed_env[@]}" "$openroad" -no_init -exit scripts/check_floorplan.tcl > "$log" 2>&1; then
    if [[ $expected == pass ]]; then
      echo "pass  $name: the check passes"
    else
      echo "FAIL  $name: the check passed, see $log"
      failures=$((failures + 1))
    fi
  elif [[ $expected != pass ]] && grep -q "^FAIL  $expected" "$log"; then
    echo "pass  $name: $(grep -m1 "^FAIL  $expected" "$log")"
  else
    echo "FAIL  $name: unexpected verdict, see $log"
    failures=$((failures + 1))
  fi
}

# Unchanged inputs must pass, or the faults below prove nothing
run_check unchanged "$floorplan" "$placed" "$settings" pass "$routed"

# Wider die
sed 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/DIEAREA ( 0 0 ) ( \1 \1 ) ;/' "$floorplan" > "$work/square_die.def"
run_check square_die "$work/square_die.def" "$placed" "$settings" "die "

# Top quarter of the rows removed, so the core shrinks
awk '/^ROW / { if ($5 + 0 > max) max = $5 + 0 } { lines[NR] = $0 }
     END { for (i = 1; i <= NR; i++) { split(lines[i], word, " ");
           if (word[1] == "ROW" && word[5] + 0 > 0.75 * max) continue; print lines[i] } }' \
  "$floorplan" > "$work/small_core.def"
run_check small_core "$work/small_core.def" "$placed" "$settings" "starting utilization"

# Bank turned upside down
sed '0,/fakeregfile_128x64 + FIXED ( \([0-9]*\) \([0-9]*\) ) FN/s//fakeregfile_128x64 + FIXED ( \1 \2 ) FS/' \
  "$placed" > "$work/bank_orient.def"
run_check bank_orient "$floorplan" "$work/bank_orient.def" "$settings" "profile pair MY and R0"

# Header bit moved to the north edge
die_top=$(sed -n 's/^DIEAREA ( 0 0 ) ( [0-9]* \([0-9]*\) ) ;/\1/p' "$placed")
sed "/^    - hv_data\[0\] + NET/,/FIXED/s/FIXED ( [0-9]* [0-9]* )/FIXED ( 151000 $((die_top - 12)) )/" \
  "$placed" > "$work/pin_side.def"
run_check pin_side "$floorplan" "$work/pin_side.def" "$settings" "every port on its edge"

# Cell of slot 0 moved into the easternmost column
sed '0,/^\(    - u_xbar.g_slot\\\[0\\\]\.u_slot\.\S* \S*\) + PLACED ( [0-9]* \([0-9]*\) )/s//\1 + PLACED ( 290000 \2 )/' \
  "$placed" > "$work/slot_column.def"
run_check slot_column "$floorplan" "$work/slot_column.def" "$settings" "the cells of slot b"

# First reserved M7 blockage moved onto a free track
sed '0,/- LAYER M7 RECT ( \([0-9]*\) 0 )/{s/- LAYER M7 RECT ( 0 0 ) ( 32 /- LAYER M7 RECT ( 64 0 ) ( 96 /}' \
  "$placed" > "$work/m7_open.def"
run_check m7_open "$floorplan" "$work/m7_open.def" "$settings" "[0-9]* reserved M7 tracks"

# Every LVT cell made SLVT
sed '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_L /_ASAP7_75t_SL /' "$placed" > "$work/slvt.def"
run_check slvt "$floorplan" "$work/slvt.def" "$settings" "SLVT share"

# Signal routing allowed on M8
sed 's/^set signal_layers .*/set signal_layers M1-M8/' "$settings" > "$work/settings_m8.tcl"
# The copy reads a faster grade's settings from its own folder
cp flow/grade_*.tcl "$work/"
run_check layers_m8 "$floorplan" "$placed" "$work/settings_m8.tcl" "signal layers"

# Figures of the specification
# Each setting is moved in a copy, once alone and once with a layout that keeps to the
# moved setting, as a rebuild would give. The check holds the layout to the figure, so both
# must fail.
move_setting() {
  local name=$1 value=$2
  sed "s/^set $name .*/set $name $value/" "$settings" > "$work/settings_$name.tcl"
  if ! grep -q "^set $name $value\$" "$work/settings_$name.tcl"; then
    echo "FAIL  $name: the settings copy is unchanged"
    failures=$((failures + 1))
  fi
}
damage_figure() {
  local kind=$1 input=$2 output=$3
  shift 3
  if ! env DAMAGE_KIND="$kind" DAMAGE_INPUT="$input" DAMAGE_OUTPUT="$output" "$@" \
      "$openroad" -no_init -exit scripts/damage_figures.tcl > "$output.log" 2>&1; then
    echo "FAIL  $kind: the damaged copy was not written, see $output.log"
    failures=$((failures + 1))
  fi
}

# Reservation moved to M6
move_setting reserved_layer M6
run_check reserved_layer_setting "$floorplan" "$placed" "$work/settings_reserved_layer.tcl" "setting reserved_layer"

# Outline of aspect 2 with the setting at 2
move_setting core_aspect 2.0
run_check aspect_setting "$floorplan" "$placed" "$work/settings_core_aspect.tcl" "setting core_aspect"
awk '/^DIEAREA / { $7 = 2 * $8 } { print }' "$floorplan" > "$work/aspect_die.def"
run_check aspect_layout "$work/aspect_die.def" "$placed" "$work/settings_core_aspect.tcl" "die "

# Starting utilization of 40% with the setting at 0.40
move_setting core_utilization 0.40
run_check utilization_setting "$floorplan" "$placed" "$work/settings_core_utilization.tcl" "setting core_utilization"
awk 'NR == FNR { if ($1 == "ROW") { y = $5 + 0; if (!rows++ || y < low) low = y; if (y > high) high = y;
                 if (y > low && (!pitch || y - low < pitch)) pitch = y - low }; next }
     { print }
     $1 == "ROW" && ++seen == rows { top = low + 1.16 * (high + pitch - low);
       printf "ROW ROW_top %s %s %d N DO 1 BY 1 STEP 54 0 ;\n", $3, $4, top - pitch }' \
  "$floorplan" "$floorplan" > "$work/large_core.def"
run_check utilization_layout "$work/large_core.def" "$placed" "$work/settings_core_utilization.tcl" \
  "starting utilization"

# Every fourth M7 track reserved with the setting at 4
move_setting reserved_track_step 4
run_check track_step_setting "$floorplan" "$placed" "$work/settings_reserved_track_step.tcl" \
  "setting reserved_track_step"
damage_figure track_step "$placed" "$work/track_step.def" DAMAGE_STEP=4
run_check track_step_layout "$floorplan" "$work/track_step.def" "$work/settings_reserved_track_step.tcl" \
  "[0-9]* reserved M7 tracks"

# Chain of over 600 flops with the setting at 1000
move_setting scan_chain_limit 1000
run_check chain_limit_setting "$floorplan" "$placed" "$work/settings_scan_chain_limit.tcl" "setting scan_chain_limit"
damage_figure chain_join "$placed" "$work/chain_join.def"
run_check chain_limit_layout "$floorplan" "$work/chain_join.def" "$work/settings_scan_chain_limit.tcl" \
  "[0-9]* scan chains hold"

# Routed design: a signal wire on the first reserved M7 track, and one on M8
if [[ -n $routed ]]; then
  track_x=$(sed -n 's/^TRACKS X \([0-9]*\) DO [0-9]* STEP [0-9]* LAYER M7 ;/\1/p' "$routed" | head -n 1)
  if [[ -z $track_x ]]; then
    echo "FAIL  no M7 track grid in $routed"
    exit 1
  fi
  awk -v segment="      NEW M7 ( $track_x 20000 ) ( $track_x 30000 )" \
    '/^NETS / { nets = 1 } nets && !done && /^ *NEW / { print segment; done = 1 } { print }' \
    "$routed" > "$work/m7_signal.def"
  run_check m7_signal "$floorplan" "$placed" "$settings" "no signal wire or via on or beside" "$work/m7_signal.def"

  awk -v segment="      NEW M8 ( 20000 50000 ) ( 30000 50000 )" \
    '/^NETS / { nets = 1 } nets && !done && /^ *NEW / { print segment; done = 1 } { print }' \
    "$routed" > "$work/m8_signal.def"
  run_check m8_signal "$floorplan" "$placed" "$settings" "signal nets routed on" "$work/m8_signal.def"

  # A router M1 wire drawn across a flat M1 arm of one of its net's cell pins
  site=$(CHECK_ROUTED_DEF="$routed" "$openroad" -no_init -exit scripts/m1_arm_site.tcl 2>&1 | sed -n 's/^SITE //p')
  if [[ -z $site ]]; then
    echo "FAIL  no net with a flat M1 pin arm in $routed"
    exit 1
  fi
  read -r arm_net arm_x arm_y0 arm_y1 <<< "$site"
  awk -v net="$arm_net" -v segment="      NEW M1 ( $arm_x $arm_y0 ) ( $arm_x $arm_y1 )" \
    '/^NETS / { nets = 1 } nets && $1 == "-" && $2 == net { found = 1 } { print } found && !done && /^ *\+ ROUTED / { print segment; done = 1 }' \
    "$routed" > "$work/m1_arm.def"
  run_check m1_arm "$floorplan" "$placed" "$settings" "no router M1 wire widens" "$work/m1_arm.def"
fi

if ((failures > 0)); then
  echo "check_floorplan_negative: $failures cases went wrong"
  exit 1
fi
echo "check_floorplan_negative: every fault was caught"
