#!/usr/bin/env bash
# Stands in for sta: writes a clean flat timing report, then warns of a constraint that matched nothing
sed "1s/.*/flat_timing corner $FLAT_CORNER mode $FLAT_MODE/" "$(dirname "$0")/flat_clean.rpt" >"$FLAT_REPORT"
echo "Warning 349: $FLAT_SDC line 40, pin 'u_chal.u_write_gray_sync.first_stage*/D' not found."
