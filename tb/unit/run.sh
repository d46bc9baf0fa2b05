#!/usr/bin/env bash
# Build and run one unit testbench: tb/unit/run.sh NAME [SEED]
set -u

name=${1:-}
seed=${2:-${SEED:-1}}
root=$(cd "$(dirname "$0")/../.." && pwd)
out=build/unit/$name

fail() {
  echo "$name: $*" >&2
  echo "0 passed, 1 failed"
  exit 1
}

case $name in
  crc32c)        sources="rtl/port/crc32c.sv" ;;
  pdu_builder)   sources="rtl/port/channel_pkg.sv rtl/port/crc32c.sv rtl/port/pdu_builder.sv" ;;
  tx_completion) sources="rtl/port/channel_pkg.sv rtl/port/port_fifo.sv rtl/port/tx_completion.sv" ;;
  eth_fcs)       sources="rtl/mac/eth_fcs.sv" ;;
  inet_checksum) sources="rtl/mac/inet_checksum.sv" ;;
  segmenter)     sources="rtl/mac/inet_checksum.sv rtl/mac/segmenter.sv" ;;
  secded72)      sources="rtl/ctx/secded72.sv" ;;
  ghash)         sources="rtl/crypto/ghash.sv" ;;
  aes_gcm)       sources="rtl/crypto/aes_sbox.sv rtl/crypto/aes_cipher.sv rtl/crypto/ghash.sv rtl/crypto/aes_gcm.sv" ;;
  mdio_master)   sources="rtl/top/mdio_master.sv" ;;
  flash_spi)     sources="rtl/top/flash_spi.sv" ;;
  host_regs)     sources="rtl/common/sync_bit.sv rtl/host/host_regs.sv" ;;
  async_fifo)    sources="rtl/common/sync_bit.sv rtl/common/fifo_ram.sv rtl/common/async_fifo.sv" ;;
  crossings)     sources="rtl/common/sync_bit.sv rtl/common/handshake_sync.sv rtl/common/four_phase_sync.sv" ;;
  resets)        sources="rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/reset_copy.sv rtl/top/resets.sv" ;;
  ctx_store)     sources="rtl/ctx/secded72.sv rtl/ctx/ctx_channel.sv rtl/ctx/ctx_bank.sv rtl/ctx/ctx_slot_bank.sv
                          rtl/ctx/ctx_store.sv tb/top/tb_exchange_order.sv tb/top/tb_store_wait.sv" ;;
  tx_sequencer)  sources="rtl/port/channel_pkg.sv rtl/port/tx_sequencer.sv" ;;
  *)             fail "unknown unit '$name'" ;;
esac

# The store's packed port arrays and the sequencer's constructs need Verilator, which Icarus can't replace
simulator=iverilog
case $name in ctx_store|tx_sequencer) simulator=verilator ;; esac
tools="iverilog vvp awk"
[ "$simulator" = verilator ] && tools="verilator awk"
for tool in $tools; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in $sources tb/unit/$name/tb_$name.sv; do
  [ -f "$root/$file" ] || fail "missing $file"
done

rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"

# Fixture lines become "bytes hex" pairs, one pair per requested field, in the order asked.
# A field spelled name:ascii is text turned into hex. Lines are kept when their name field
# equals the filter (- keeps all). Any line without a citation or a requested field stops
# the run, and so does a filter that keeps nothing.
fixture() {
  local file=$root/tests/fixtures/$1
  local filter=$2
  shift 2
  [ -f "$file" ] || { echo "missing fixture $file" >&2; return 1; }
  awk -v wanted="$*" -v filter="$filter" '
    BEGIN {
      fields = split(wanted, want, " ")
      for (code = 32; code < 127; code++) ord[sprintf("%c", code)] = code
    }
    /^[[:space:]]*(#|$)/ { next }
    {
      split($0, parts, "|")
      if (parts[2] !~ /[[:alpha:]]/) { print "no citation: " $0 > "/dev/stderr"; bad = 1; exit 1 }
      delete value
      count = split(parts[1], tokens, " ")
      for (i = 1; i <= count; i++) {
        at = index(tokens[i], "=")
        if (at == 0) { print "unparsed token " tokens[i] > "/dev/stderr"; bad = 1; exit 1 }
        value[substr(tokens[i], 1, at - 1)] = substr(tokens[i], at + 1)
      }
      if (filter != "-" && value["name"] != filter) next
      line = ""
      for (i = 1; i <= fields; i++) {
        key = want[i]
        ascii = sub(/:ascii$/, "", key)
        if (!(key in value)) { print "field " key " missing: " $0 > "/dev/stderr"; bad = 1; exit 1 }
        text = value[key]
        if (ascii) {
          hex = ""
          for (j = 1; j <= length(text); j++) hex = hex sprintf("%02x", ord[substr(text, j, 1)])
          text = hex
        }
        if (text == "-") line = line " 0 0"
        else if (text ~ /^([0-9a-fA-F][0-9a-fA-F])+$/) line = line " " length(text) / 2 " " text
        else { print "not hex: " key "=" text > "/dev/stderr"; bad = 1; exit 1 }
      }
      print substr(line, 2)
      rows++
    }
    END { if (bad || rows == 0) exit 1 }
  ' "$file"
}

# Published vectors
case $name in
  crc32c)
    fixture crc_check_values.txt crc32c text:ascii crc > "$out/check.txt" || fail "bad fixture"
    fixture rfc3720_crc32c.txt - data crc > "$out/rfc3720.txt" || fail "bad fixture" ;;
  eth_fcs)
    fixture crc_check_values.txt crc32 text:ascii crc > "$out/check.txt" || fail "bad fixture" ;;
  inet_checksum)
    fixture rfc1071_checksum.txt - data sum checksum > "$out/rfc1071.txt" || fail "bad fixture" ;;
  ghash)
    fixture gcm_test_cases.txt - h aad ciphertext ghash > "$out/gcm.txt" || fail "bad fixture" ;;
  aes_gcm)
    fixture gcm_test_cases.txt - key iv plaintext ciphertext tag h ghash > "$out/gcm.txt" || fail "bad fixture"
    fixture fips197_aes128.txt - key plaintext ciphertext > "$out/fips197.txt" || fail "bad fixture" ;;
esac

# Random records for the cipher come from the host AES-GCM library
if [ "$name" = aes_gcm ]; then
  command -v python3 > /dev/null || fail "python3 not found"
  python3 "$root/tb/unit/aes_gcm/make_records.py" --seed "$seed" --out "$out/records.txt" \
    || fail "record generator failed"
fi

sources_full=""
for file in $sources; do sources_full="$sources_full $root/$file"; done

if [ "$simulator" = verilator ]; then
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD +define+TB_UNIT \
    --top-module tb_$name -o sim -Mdir "$out/obj" $sources_full "$root/tb/unit/$name/tb_$name.sv" \
    > "$out/build.log" 2>&1 || { tail -n 30 "$out/build.log" >&2; fail "compile error"; }
  (cd "$out" && timeout 300 obj/sim +seed=$seed ${UNIT_ARGS:-} > sim.log 2>&1)
  status=$?
else
  iverilog -g2012 -o "$out/sim" -s tb_$name $sources_full "$root/tb/unit/$name/tb_$name.sv" \
    > "$out/build.log" 2>&1 || { cat "$out/build.log" >&2; fail "compile error"; }

  (cd "$out" && timeout 120 vvp -n sim +seed=$seed > sim.log 2>&1)
  status=$?
fi
grep -E "^(FAIL|MISS)" "$out/sim.log" | head -n 40

result=$(grep -E "^RESULT passed=[0-9]+ failed=[0-9]+$" "$out/sim.log" | tail -n 1)
[ -n "$result" ] || { tail -n 20 "$out/sim.log" >&2; fail "no result line (simulator status $status)"; }
passed=$(echo "$result" | sed -E 's/.*passed=([0-9]+).*/\1/')
failed=$(echo "$result" | sed -E 's/.*failed=([0-9]+).*/\1/')
[ "$status" -eq 0 ] || { [ "$failed" -gt 0 ] || failed=1; }
[ "$passed" -gt 0 ] || { [ "$failed" -gt 0 ] || failed=1; }

echo "$name: $passed passed, $failed failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
