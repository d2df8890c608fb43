#!/bin/bash
# SLVT share check
set -u
cd "$(dirname "$0")/../.."

# Take the partition and top netlists as arguments, by default the placed ones
pair=${1:-build/ec_pair/place_detail.v}
top=${2:-build/gacrux_ec/place_detail.v}
echo "slvt: partition $pair, top $top"
timeout 300 python3 scripts/vt_share.py --pair "$pair" --top "$top"
