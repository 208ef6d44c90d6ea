#!/bin/bash
set -u
out=$1
shift
threads=${THREADS:-4}
eco_rtl=${ECO_RTL:-}
variants=${*:-lock_late stale_compare retry gen forward retry_turn retry_turn_credit \
  eco_credit eco_list_write eco_wait_entry eco_refused_head eco_all_zero eco_grant_late \
  eco_pixel_hit eco_retry_word stepping_0_as_1 stepping_1_as_0}

# VARIANTS: file, text as written, text broken in
# The eco_ variants break the next stepping's copy of the RTL, and the stepping_ ones change no
# text but run one stepping's RTL with the other stepping's expectations.
edit_of() {
  case $1 in
    lock_late)
      echo "foil_lock_table.v@assign lock_mask0 = table_mask0 | (grant_cover0 & {4{bypass0}});@assign lock_mask0 = table_mask0;"
      echo "foil_lock_table.v@assign lock_mask1 = table_mask1 | (grant_cover1 & {4{bypass1}});@assign lock_mask1 = table_mask1;" ;;
    stale_compare)
      echo "foil_bank.v@& ~(previous_unlock & (previous_slot == unl_slot_q));@;" ;;
    retry)
      echo "foil_bank_lane.v@wire mark_value = head_ready & ~(grant & last_in_list);@wire mark_value = head_ready & grant & ~last_in_list;" ;;
    gen)
      echo "foil_bank.v@& (lookup_gen == unl_gen_q)@& 1'b1" ;;
    forward)
      echo "foil_bank_lane.v@forward_hit  <= operation_valid & collides;@forward_hit  <= 1'b0;" ;;
    retry_turn | retry_turn_credit)
      echo "foil_bank_lane.v@wire retry_return  = retry_refused & ~operation_behind;@wire retry_return  = 1'b0;" ;;
    eco_credit)
      echo "foil_bank_lane.v@wire       arrival_one     = arrival_clear & credit_ready[operation_engine];@wire       arrival_one     = arrival_clear;" ;;
    eco_list_write)
      echo "foil_bank_lane.v@assign count_write_data = grant_held ? grant_write : grant ? direct_write : hold_write;@assign count_write_data = grant ? grant_write : hold_write;" ;;
    eco_wait_entry)
      echo "foil_bank_lane.v@wire arrival_ready = fifo_ready & entry_free_any;@wire arrival_ready = fifo_ready;" ;;
    eco_refused_head)
      echo "foil_bank_lane.v@wire [5:0] hold_head   = (arrive & ~listed) ? operation_entry : head;@wire [5:0] hold_head   = arrive ? operation_entry : head;"
      echo "foil_bank_lane.v@wire mark_write = operation_valid & (leave | wake | examine_arrival);@wire mark_write = operation_valid & (leave | wake | arrive);" ;;
    eco_all_zero)
      echo "foil_bank_lane.v@wire       direct_examine  = arrive & cover_counts_zero;@wire       direct_examine  = arrive;" ;;
    eco_grant_late)
      echo "foil_bank.v@assign send0       = channel_ready & ~unsent_any & decided0;@assign send0       = 1'b0;" ;;
    eco_pixel_hit)
      echo "foil_lock_table.v@assign pixel_hit0[p][i] = hit0 & coverage[p];@assign pixel_hit0[p][i] = hit0 & coverage[p] & ~(i == 25 && p == 3);" ;;
    eco_retry_word)
      echo "foil_bank_lane.v@& ~(engine_pending & (engine_pending_word == WORD));@& ~(engine_pending & (engine_pending_word == WORD || q == 24));" ;;
    stepping_0_as_1 | stepping_1_as_0) ;;
    *)
      echo "unknown variant $1" >&2
      return 1 ;;
  esac
}

rtl_of() {
  case $1 in
    eco_* | stepping_1_as_0) echo "$eco_rtl" ;;
    *) echo rtl ;;
  esac
}

kit_cell='module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule'

# RUNS THAT MUST FAIL, one a line
# The protocol models' variants are tried with +test=murphi. The lane before its retry fix, whose
# refused retry gives up its turn, is tried behind a full table and behind the credit limit.
stepping_runs="arrival_grant 13
eco_wait_queue_full 14
eco_no_credit 15
eco_last_entry 16
eco_latency_behind_head 17
eco_empty_cover 18"

runs_of() {
  case $1 in
    retry_turn) echo "+test=turns +resource=entry +seed=1" ;;
    retry_turn_credit) echo "+test=turns +resource=credit +seed=1" ;;
    eco_credit) echo "+test=eco_no_credit +seed=15 +stepping=1" ;;
    eco_list_write | eco_all_zero | eco_grant_late | eco_pixel_hit) echo "+test=arrival_grant +seed=13 +stepping=1" ;;
    eco_retry_word) echo "+test=tablefull +seed=5 +stepping=1" ;;
    eco_wait_entry) echo "+test=eco_wait_queue_full +seed=14 +stepping=1" ;;
    eco_refused_head)
      echo "+test=arrival_grant +seed=13 +stepping=1"
      echo "+test=eco_no_credit +seed=15 +stepping=1"
      echo "+test=eco_last_entry +seed=16 +stepping=1"
      echo "+test=eco_latency_behind_head +seed=17 +stepping=1"
      echo "+test=eco_latency_behind_head +seed=18 +stepping=1"
      echo "+test=eco_empty_cover +seed=18 +stepping=1" ;;
    stepping_0_as_1) while read -r test seed; do echo "+test=$test +seed=$seed +stepping=1"; done <<< "$stepping_runs" ;;
    stepping_1_as_0)
      while read -r test seed; do echo "+test=$test +seed=$seed +stepping=0"; done <<< "$stepping_runs"
      echo "+test=random +seed=11 +stepping=0" ;;
    *) echo "+test=murphi +seed=1" ;;
  esac
}

# Each variant passes only when every one of its runs fails on its RTL.
status=0
for variant in $variants; do
  dir=$out/$variant
  source_rtl=$(rtl_of "$variant")
  if [ -z "$source_rtl" ] || [ ! -f "$source_rtl/foil_bank_lane.v" ]; then
    echo "$variant: no next-stepping RTL (set ECO_RTL, as make tb-broken does)"
    exit 2
  fi
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$source_rtl"/*.v "$dir/rtl/"
  echo "$kit_cell" > "$dir/kit_cells.v"

  edits=$(edit_of "$variant") || exit 2
  while IFS=@ read -r file before after; do
    [ -n "$file" ] || continue
    BEFORE=$before AFTER=$after perl -0pi -e 's/\Q$ENV{BEFORE}\E/$ENV{AFTER}/ or die "not found\n"' "$dir/rtl/$file" || {
      echo "$variant: text not found in $source_rtl/$file: $before"
      exit 2
    }
  done <<< "$edits"

  verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --x-initial unique --x-assign unique --top-module foil_tb -Itb --Mdir "$dir/obj" -o foil_tb \
    "$dir"/rtl/*.v macros/*.v "$dir/kit_cells.v" model/foil_model_pkg.sv tb/foil_tb.sv > "$dir/build.log" 2>&1 \
    && make -s -C "$dir/obj" -f Vfoil_tb.mk -j "$threads" OPT_FAST=-O0 OPT_GLOBAL=-O0 >> "$dir/build.log" 2>&1 || {
      echo "$variant: build failed, see $dir/build.log"
      exit 2
    }

  index=0
  while read -r args; do
    index=$((index + 1))
    log=$dir/run$index.log
    timeout 300 "$dir/obj/foil_tb" $args +period_ns=1.25 > "$log" 2>&1
    verdict=$(grep -E 'BENCH (PASS|FAIL)' "$log" | tail -1)
    case $verdict in
      "BENCH FAIL"*) echo "$variant ($args): caught: ${verdict#BENCH FAIL }" ;;
      *) echo "$variant ($args): NOT caught (${verdict:-no verdict})"; status=1 ;;
    esac
  done <<< "$(runs_of "$variant")"
done
exit $status
