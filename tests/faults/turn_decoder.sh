#!/bin/bash
# deliberate test bug: u_decoder3 is placed in R0 rather than MX, so its pins face south, away
# from the strip that leads to the dispatcher
# usage: turn_decoder.sh DEF
set -euo pipefail

def=$1
pattern='^\( *- u_decoder3 polar_list_decoder[_a-z0-9]* + FIXED ( [0-9]* [0-9]* )\) FS ;'
if [ "$(grep -c "$pattern" "$def")" -ne 1 ]; then
    echo "u_decoder3 is not placed in FS in $def"
    exit 1
fi
sed -i "s/$pattern/\1 N ;/" "$def"
grep ' - u_decoder3 ' "$def"
