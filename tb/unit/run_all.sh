#!/usr/bin/env bash
# Run every unit testbench and fail if any of them fails
set -u

here=$(dirname "$0")
failed=0
units="crc32c pdu_builder tx_completion eth_fcs inet_checksum segmenter secded72 ghash aes_gcm mdio_master flash_spi host_regs crossings async_fifo resets ctx_store tx_sequencer"
for name in $units; do
  bash "$here/run.sh" "$name" "$@" | tail -n 1 | sed "s/^/$name: /"
  [ "${PIPESTATUS[0]}" -eq 0 ] || { echo "$name: FAILED"; failed=$((failed + 1)); }
done
echo "units: $(( $(echo $units | wc -w) - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
