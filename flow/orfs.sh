#!/usr/bin/env bash
# Oshogbo-RTM flow stages

set -euo pipefail

flow_dir=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$flow_dir/.." && pwd)
work=${RTM_WORK:-$root/build/flow}
threads=${RTM_THREADS:-8}
cpus=${RTM_CPUS:-0-$((threads - 1))}
symbols=${RTM_SYMBOLS_PER_CYCLE:-6}
rtl_dir=${RTM_RTL_DIR:-$root/rtl}
results=$work/results/asap7/oshogbo_rtm/base

# Keep SLVT out of mapping, so that only repair places it where timing needs it
dont_use_synth="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL"
dont_use_layout="*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*"

usage() {
  echo "usage: flow/orfs.sh STAGE..." >&2
  echo "stages: synth floorplan global_place place cts grt route finish eco swap repair metal_eco" >&2
  exit 2
}

orfs() {
  local dont_use=$1
  shift
  (cd "$root" && taskset -c "$cpus" make --no-print-directory -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$flow_dir/config.mk" WORK_HOME="$work" NUM_CORES="$threads" \
    RTM_ROOT="$root" RTM_RTL_DIR="$rtl_dir" RTM_SYMBOLS_PER_CYCLE="$symbols" \
    DONT_USE_CELLS="$dont_use" "$@")
}

# List the content hash of every input of a stage
fingerprint() {
  local stage=$1 dont_use=$2
  shift 2
  {
    echo "stage $stage"
    echo "symbols_per_cycle $symbols"
    echo "threads $threads"
    echo "dont_use $dont_use"
    openroad -version 2>/dev/null | head -1
    yosys -V
    sha256sum "$@"
  }
}

run_stage() {
  local stage=$1 dont_use=$2 database=$3 targets=$4
  shift 4
  local stamp=$results/$database.inputs
  mkdir -p "$results"

  local current
  current=$(fingerprint "$stage" "$dont_use" "$@")
  if [[ -f $results/$database && -f $stamp ]] && [[ $current == "$(cat "$stamp")" ]]; then
    echo "== $stage: inputs unchanged, keeping $database"
    return 0
  fi

  echo "== $stage: running ORFS with $threads threads on cpus $cpus"
  rm -f "$stamp"
  local start=$SECONDS
  # shellcheck disable=SC2086
  orfs "$dont_use" $targets
  [[ -f $results/$database ]] || { echo "== $stage: $database was not written" >&2; exit 1; }
  echo "$current" >"$stamp"
  echo "== $stage: done in $((SECONDS - start)) s"
}

[[ $# -gt 0 ]] || usage
[[ -n ${FLOW_HOME:-} ]] || { echo "FLOW_HOME is not set" >&2; exit 2; }

for stage in "$@"; do
  case $stage in
    synth)
      run_stage synth "$dont_use_synth" 1_synth.odb \
        "do-yosys-canonicalize do-yosys do-1_synth" \
        "$rtl_dir"/*.sv "$root"/constraints/*.sdc "$flow_dir/oshogbo_rtm.sdc" "$flow_dir/scan_flops.v" "$flow_dir/synth_canonicalize.tcl" "$flow_dir/config.mk"
      ;;
    floorplan)
      run_stage floorplan "$dont_use_layout" 2_floorplan.odb "do-floorplan" \
        "$results/1_synth.odb" "$results/1_synth.sdc" "$flow_dir/config.mk" \
        "$flow_dir"/{outline,scan_swap,revision_hold,keepout,macros,pdn,check_supply}.tcl
      ;;
    global_place)
      run_stage global_place "$dont_use_layout" 3_3_place_gp.odb \
        "do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp" \
        "$results/2_floorplan.odb" "$results/2_floorplan.sdc" "$flow_dir/config.mk" \
        "$flow_dir"/{spares,scan_stitch,pins,post_global_place,revision_pairs,check_setup}.tcl
      ;;
    place)
      run_stage place "$dont_use_layout" 3_place.odb \
        "do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc" \
        "$results/3_3_place_gp.odb" "$flow_dir/config.mk"
      ;;
    cts)
      run_stage cts "$dont_use_layout" 4_cts.odb "do-cts" \
        "$results/3_place.odb" "$results/3_place.sdc" "$flow_dir/config.mk" \
        "$root"/constraints/*.sdc "$flow_dir/oshogbo_rtm.sdc" "$flow_dir"/{cts,post_cts,skew_schedule,skew_correct,route}.tcl
      ;;
    grt)
      run_stage grt "$dont_use_layout" 5_1_grt.odb "do-5_1_grt" \
        "$results/4_cts.odb" "$results/4_cts.sdc" "$flow_dir/config.mk" "$flow_dir/route.tcl"
      ;;
    route)
      run_stage route "$dont_use_layout" 5_route.odb \
        "do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc" \
        "$results/5_1_grt.odb" "$flow_dir/config.mk"
      ;;
    finish)
      run_stage finish "$dont_use_layout" 6_final.odb "do-finish do-gds" \
        "$results/5_route.odb" "$flow_dir/config.mk"
      ;;
    eco)
      # Repair the routed block in a variant of its own, then report and stream it
      base=$results
      eco_source=${RTM_ECO_SOURCE:-6_final}
      results=$work/results/asap7/oshogbo_rtm/eco
      run_stage eco "$dont_use_layout" 6_final.odb \
        "FLOW_VARIANT=eco RTM_ECO_SOURCE_DIR=$base RTM_ECO_SOURCE=$eco_source \
         run RUN_SCRIPT=$flow_dir/eco.tcl RUN_LOG_NAME_STEM=6_0_eco do-6_report do-gds" \
        "$base/$eco_source.odb" "$base/$eco_source.sdc" "$base/$eco_source.spef" "$flow_dir/config.mk" "$flow_dir/eco.tcl" "$flow_dir/net_pins.tcl" "$flow_dir/split_loads.tcl" "$flow_dir/vt_swap.tcl"
      results=$base
      ;;
    swap)
      # Swap the drivers of slew misses on the ECO block to SLVT, then report and stream it
      base=$results
      eco=$work/results/asap7/oshogbo_rtm/eco
      results=$work/results/asap7/oshogbo_rtm/swap
      run_stage swap "$dont_use_layout" 6_final.odb \
        "FLOW_VARIANT=swap RTM_SWAP_SOURCE_DIR=$eco \
         run RUN_SCRIPT=$flow_dir/swap.tcl RUN_LOG_NAME_STEM=6_0_swap do-6_report do-gds" \
        "$eco/6_final.odb" "$eco/6_final.sdc" "$eco/6_final.spef" "$flow_dir/config.mk" "$flow_dir/swap.tcl" "$flow_dir/vt_swap.tcl"
      results=$base
      ;;
    metal_eco|repair)
      # Route a metal-only change on the final block in a variant of its own.
      # The repair stage is one such change on the swap block: it routes again
      # the nets that eco/route_repair.tcl names, for the rule markers that the
      # sign-off routing check finds there and the router did not report.
      if [[ $stage == repair ]]; then
        RTM_METAL_ECO_EDITS=$root/eco/route_repair.tcl
        RTM_METAL_ECO_VARIANT=repair
        RTM_METAL_ECO_SOURCE_DIR=$work/results/asap7/oshogbo_rtm/swap
      fi
      [[ -n ${RTM_METAL_ECO_EDITS:-} ]] || { echo "metal_eco: set RTM_METAL_ECO_EDITS to the change's Tcl file" >&2; exit 2; }
      base=$results
      source_dir=${RTM_METAL_ECO_SOURCE_DIR:-$work/results/asap7/oshogbo_rtm/swap}
      edits=$(cd "$(dirname "$RTM_METAL_ECO_EDITS")" && pwd)/$(basename "$RTM_METAL_ECO_EDITS")
      variant=${RTM_METAL_ECO_VARIANT:-metal_eco}
      results=$work/results/asap7/oshogbo_rtm/$variant
      inputs=("$source_dir/6_final.odb" "$source_dir/6_final.sdc" "$edits" "$flow_dir/config.mk" "$flow_dir/metal_eco.tcl" "$flow_dir/metal_eco_access.tcl" "$flow_dir/metal_eco_route.tcl" "$flow_dir/metal_eco_check.tcl" "$flow_dir/net_pins.tcl")
      # A fault case's file, sourced after the router, is an input too
      [[ -n ${RTM_METAL_ECO_AFTER_ROUTE:-} ]] && inputs+=("$RTM_METAL_ECO_AFTER_ROUTE")
      run_stage "$stage" "$dont_use_layout" 6_final.odb \
        "FLOW_VARIANT=$variant RTM_METAL_ECO_SOURCE_DIR=$source_dir RTM_METAL_ECO_EDITS=$edits \
         run RUN_SCRIPT=$flow_dir/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_metal_eco do-6_report do-gds" \
        "${inputs[@]}"
      results=$base
      ;;
    *)
      usage
      ;;
  esac
done
