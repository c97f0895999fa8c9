#!/bin/sh
# ============================================================================
# power_recovery_bad.sh
# Bad copies of the power recovery stage, each of which must stop
# ============================================================================
# Arguments: work folder, then the command that runs a stage script given
# as $STAGE_SCRIPT with FLOW_DIR set. Exits 0 only if every copy stops on
# the check named beside it.
set -u
work=$1
shift
rm -rf "$work"
mkdir -p "$work"
status=0

check() {
  name=$1
  message=$2
  shift 2
  mkdir -p "$work/$name/reports"
  if FLOW_DIR="$work/$name" STAGE_SCRIPT="$work/$name.tcl" "$@" > "$work/$name.log" 2>&1; then
    echo "$name: the stage passed, but it must stop"
    status=1
  elif grep -q "$message" "$work/$name.log"; then
    echo "$name: stopped on \"$message\""
  else
    echo "$name: stopped, but not on \"$message\""
    tail -5 "$work/$name.log"
    status=1
  fi
}

# Protection never set
sed 's/^  set_dont_touch \[lmap name \$marked/  list [lmap name $marked/' \
  flow/power_recovery.tcl > "$work/unmarked.tcl"
# Protection lifted before the downsizing
sed '/^repair_timing -recover_power/i unset_dont_touch [lmap name $marked { sta::db_inst_to_sta [$block findInst $name] }]' \
  flow/power_recovery.tcl > "$work/unprotected.tcl"
# Every batch of buffers kept, floors or not
sed 's/^  set keep \[expr {\[llength $gone\] \&\& .*$/  set keep [expr {[llength $gone] > 0}]/' \
  flow/power_recovery.tcl > "$work/unchecked.tcl"
# Registers left free to be resized
sed 's/^    dict set protected $name register$/    list/' \
  flow/power_recovery.tcl > "$work/registers.tcl"
# Touched nets left without a detailed route
sed '/detailed_route -output_drc/d' flow/power_recovery.tcl > "$work/unrouted.tcl"

for name in unmarked unprotected unchecked registers unrouted; do
  cmp -s flow/power_recovery.tcl "$work/$name.tcl" && { echo "$name: the copy equals the stage"; status=1; }
done

check unmarked "did not take dont_touch" "$@"
check unprotected "protected cells or clock nets changed" "$@"
check unchecked "floors missed after the edits" "$@"
check registers "clock nets would be routed again" "$@"
check unrouted "after the route" "$@"
exit $status
