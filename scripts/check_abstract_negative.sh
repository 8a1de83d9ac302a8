#!/usr/bin/env bash
# Negative test of the abstract view check

set -euo pipefail

: "${PNR:?PNR names the place-and-route command}"
lef=${CHECK_ABSTRACT_LEF:?}
db=${CHECK_ABSTRACT_DB:?}
work=${CHECK_WORK:?set CHECK_WORK to a scratch folder}
failures=0
mkdir -p "$work"

# Run the check on one LEF and compare with the expected verdict
# A case can give its own layout and settings too.
run_check() {
  local name=$1 lef_file=$2 expected=$3 db_file=${4:-$db} settings_file=${5:-flow/settings.tcl}
  local log=$work/$name.log
  echo "Checking $name"
  if CHECK_ABSTRACT_LEF=$lef_file CHECK_ABSTRACT_DB=$db_file CHECK_SETTINGS=$settings_file \
      $PNR -exit scripts/check_abstract.tcl > "$log" 2>&1; then
    if [[ $expected == pass ]]; then
      echo "pass  $name: the check passes"
    else
      echo "FAIL  $name: the check passed, see $log"
      failures=$((failures + 1))
    fi
  elif [[ $expected != pass ]] && grep -q "^FAIL  $expected" "$log"; then
    echo "pass  $name: $(grep -m1 "^FAIL  $expected" "$log" | cut -c1-160)"
  else
    echo "FAIL  $name: unexpected verdict, see $log"
    failures=$((failures + 1))
  fi
}

# Write a damaged copy and make sure the damage took
damage() {
  local name=$1
  shift
  "$@" "$lef" > "$work/$name.lef"
  if cmp -s "$lef" "$work/$name.lef"; then
    echo "FAIL  $name: the copy is unchanged"
    failures=$((failures + 1))
    return 1
  fi
}

# Unchanged LEF must pass, or the faults below prove nothing
run_check unchanged "$lef" pass

# Reserved M7 track in the middle of the block obstructed over 20 um
if damage reserved_blocked awk '
    /^  OBS/ { obs = 1 }
    { print }
    obs && /^    LAYER M7 ;/ { print "      RECT 153.600 40.000 153.632 60.000 ;" }'; then
  run_check reserved_blocked "$work/reserved_blocked.lef" "no M7 obstruction within"
fi

# Obstruction of a pair of used M7 tracks removed
if damage used_open awk '
    /^  OBS/ { obs = 1 }
    obs && /^    LAYER/ { layer = $2 }
    obs && layer == "M7" && /RECT 153\.664 / { next }
    { print }'; then
  run_check used_open "$work/used_open.lef" "every one of [0-9]* used M7 tracks"
fi

# Header bit 0 moved up by one M4 track
if damage pin_moved awk '
    /^  PIN hv_data\[0\]$/ { pin = 1 }
    pin && /^ *RECT / { $3 = sprintf("%.3f", $3 + 0.048); $5 = sprintf("%.3f", $5 + 0.048); print "        " $0; pin = 0; next }
    { print }'; then
  run_check pin_moved "$work/pin_moved.lef" "every signal pin on the layer and rectangle"
fi

# Height of the block one M4 track short
if damage size_short sed 's/^  SIZE \([0-9.]*\) BY 103\.680 ;/  SIZE \1 BY 103.632 ;/'; then
  run_check size_short "$work/size_short.lef" "SIZE"
fi

# Statement that an abstract does not hold
if damage unreadable sed 's/^  CLASS BLOCK ;/  CLASS BLOCK ;\n  SITE core ;/'; then
  run_check unreadable "$work/unreadable.lef" "LEF parsed"
fi

# Reservation of the specification
# The setting is moved in a copy, once alone and once with a layout and abstract that keep
# to it, as a rebuild would give. The check holds both to every third M7 track, so both
# must fail.
move_setting() {
  local name=$1 value=$2
  sed "s/^set $name .*/set $name $value/" flow/settings.tcl > "$work/settings_$name.tcl"
  cp flow/grade_*.tcl "$work/"
  if ! grep -q "^set $name $value\$" "$work/settings_$name.tcl"; then
    echo "FAIL  $name: the settings copy is unchanged"
    failures=$((failures + 1))
    return 1
  fi
}
if move_setting reserved_layer M6; then
  run_check reserved_layer_setting "$lef" "setting reserved_layer" "$db" "$work/settings_reserved_layer.tcl"
fi
if move_setting reserved_track_step 4; then
  run_check track_step_setting "$lef" "setting reserved_track_step" "$db" "$work/settings_reserved_track_step.tcl"

  # Layout with every fourth track blocked, and its abstract from a copy of the writer
  # that reads the moved setting
  mkdir -p "$work/writer/scripts" "$work/writer/flow"
  cp scripts/write_abstract.tcl "$work/writer/scripts/"
  cp flow/grade_*.tcl "$work/writer/flow/"
  cp "$work/settings_reserved_track_step.tcl" "$work/writer/flow/settings.tcl"
  if DAMAGE_KIND=track_step DAMAGE_STEP=4 DAMAGE_INPUT=$db DAMAGE_OUTPUT=$work/track_step.odb \
        $PNR -exit scripts/damage_figures.tcl > "$work/track_step_damage.log" 2>&1 \
      && ABSTRACT_DB=$work/track_step.odb ABSTRACT_LEF=$work/track_step.lef \
        $PNR -exit "$work/writer/scripts/write_abstract.tcl" > "$work/track_step_abstract.log" 2>&1; then
    run_check track_step_layout "$work/track_step.lef" "[0-9]* of [0-9]* M7 tracks reserved" "$work/track_step.odb" \
      "$work/settings_reserved_track_step.tcl"
  else
    echo "FAIL  track_step_layout: the damaged layout or its abstract was not written, see $work/track_step_*.log"
    failures=$((failures + 1))
  fi
fi

if ((failures > 0)); then
  echo "check_abstract_negative: $failures cases went wrong"
  exit 1
fi
echo "check_abstract_negative: every fault was caught"
