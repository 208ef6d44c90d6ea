#!/bin/bash
set -u
out=$1
shift
threads=${THREADS:-4}
variants=${*:-lock_late stale_compare retry gen forward retry_turn retry_turn_credit}

# VARIANTS: file, text as written, text broken in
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
    *)
      echo "unknown variant $1" >&2
      return 1 ;;
  esac
}

kit_cell='module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule'

# The protocol models' variants are tried with +test=murphi. The lane before its retry fix, whose
# refused retry gives up its turn, is tried behind a full table and behind the credit limit.
test_of() {
  case $1 in
    retry_turn) echo "+test=turns +resource=entry" ;;
    retry_turn_credit) echo "+test=turns +resource=credit" ;;
    *) echo "+test=murphi" ;;
  esac
}

# Each variant passes only when its test fails on its RTL.
status=0
for variant in $variants; do
  dir=$out/$variant
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp rtl/*.v "$dir/rtl/"
  echo "$kit_cell" > "$dir/kit_cells.v"

  edits=$(edit_of "$variant") || exit 2
  while IFS=@ read -r file before after; do
    BEFORE=$before AFTER=$after perl -0pi -e 's/\Q$ENV{BEFORE}\E/$ENV{AFTER}/ or die "not found\n"' "$dir/rtl/$file" || {
      echo "$variant: text not found in rtl/$file: $before"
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

  timeout 300 "$dir/obj/foil_tb" $(test_of "$variant") +seed=1 +period_ns=1.25 > "$dir/run.log" 2>&1
  verdict=$(grep -E 'BENCH (PASS|FAIL)' "$dir/run.log" | tail -1)
  case $verdict in
    "BENCH FAIL"*) echo "$variant: caught: ${verdict#BENCH FAIL }" ;;
    *) echo "$variant: NOT caught (${verdict:-no verdict})"; status=1 ;;
  esac
done
exit $status
