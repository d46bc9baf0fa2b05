#!/bin/bash
# Out-of-context timing of the units that place without pins, three seeds each, side by side.
# tx_back and host_if instantiate ODDRX1F/IDDRX1F, which nextpnr places only on constrained pins,
# so host_if is timed on its pins by flow/ooc_host.sh and tx_back in the full image.
set -u -o pipefail
cd "$(dirname "$0")/.."
status=0
for seed in 1 2 3; do
    bash flow/ooc.sh aes_gcm build/ooc/aes_gcm_s$seed 125 $seed rtl/crypto/*.sv > build/ooc_aes_$seed.txt 2>&1 &
    bash flow/ooc.sh ctx_store build/ooc/ctx_store_s$seed 125 $seed rtl/ctx/*.sv > build/ooc_ctx_$seed.txt 2>&1 &
    bash flow/ooc.sh tx_port build/ooc/tx_port_s$seed 125 $seed rtl/port/*.sv rtl/crypto/*.sv > build/ooc_port_$seed.txt 2>&1 &
    bash flow/ooc.sh segmenter build/ooc/segmenter_s$seed 125 $seed rtl/mac/segmenter.sv rtl/mac/inet_checksum.sv > build/ooc_segmenter_$seed.txt 2>&1 &
done
wait
# The routed figure is the last "Max frequency" line of each log; the earlier ones are the
# placer's estimates, which may fail where the routed design passes. A log without the
# line fails.
for unit in aes ctx port segmenter; do
    for seed in 1 2 3; do
        echo "== $unit seed $seed"
        routed=$(grep "Max frequency" build/ooc_${unit}_$seed.txt | tail -n 1)
        echo "${routed:-no routed figure}"
        case "$routed" in
            *PASS*) ;;
            *) status=1 ;;
        esac
    done
done
exit $status
