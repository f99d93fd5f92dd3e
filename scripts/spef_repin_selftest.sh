#!/bin/bash
# Self-test of flow/tile/spef_repin.py on a two-pin SPEF: a move onto an
# existing pin must rename it in every section and set the new master, and
# a move whose old pin is not on the net must make the script fail.
# SPEF_REPIN names another copy of the script to test.
set -u
here=$(cd "$(dirname "$0")/.." && pwd)
tool=${SPEF_REPIN:-$here/flow/tile/spef_repin.py}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cat > "$work/in.spef" <<'SPEF'
*SPEF "ieee 1481-1999"
*DESIGN "probe"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 buf_a
*2 net_x
*3 sink

*D_NET *2 0.0002
*CONN
*I *1:Y O *D BUFx16f_ASAP7_75t_L
*I *3:A I *D BUFx8_ASAP7_75t_L
*CAP
1 *1:Y 0.0001
2 *3:A 0.0001
*RES
1 *1:Y *3:A 10
*END
SPEF
status=0
echo "net_x buf_a:Y buf_b:Y BUFx4_ASAP7_75t_L" > "$work/good.txt"
if ! python3 "$tool" "$work/in.spef" "$work/good.spef" "$work/good.txt"; then
  echo "spef_repin selftest: FAIL, a valid move was refused"
  status=1
elif [ "$(grep -c 'buf_b:Y' "$work/good.spef")" != 3 ] || grep -q '\*1:Y' "$work/good.spef" \
    || ! grep -q '^\*I buf_b:Y O \*D BUFx4_ASAP7_75t_L$' "$work/good.spef"; then
  echo "spef_repin selftest: FAIL, the moved pin is not renamed in all three sections"
  status=1
fi
echo "net_x buf_c:Y buf_b:Y BUFx4_ASAP7_75t_L" > "$work/bad.txt"
if python3 "$tool" "$work/in.spef" "$work/bad.spef" "$work/bad.txt" 2>/dev/null; then
  echo "spef_repin selftest: FAIL, a move from a pin that is not on the net passed"
  status=1
fi
if [ $status -eq 0 ]; then
  echo "spef_repin selftest: PASS (valid move renamed, bad move refused)"
fi
exit $status
