#!/bin/bash
# Writes runs/signoff_g5.txt from run G5's make signoff, release run and hand-off logs, which lie
# under RUN_ROOT (the clone trackQ and the run logs); the notes at its end were added by hand.
L=${RUN_ROOT:-/var/cache/undercroft}
Q=$L/trackQ
out=${OUT:-runs/signoff_g5.txt}
cut_line() { grep -v "^ *note" | grep -v "^signoff " | sed 's/ \[open: .*//' | cut -c1-260; }
{
echo "Run G5: a clean clone at commit 8fcbda4 whose build folder held run G4's stages up to the"
echo "detailed route (flow at c28f0bb; kept by their content hashes), then \`make eco\`, \`make final\`,"
echo "and side by side \`make signoff SIGNOFF_CORES=6\`, \`signoff run signoff/undercroft.toml --release"
echo "-j 6\` and \`make handoff HANDOFF_DEPENDS=\`. Each failing item cut to 260 characters, the"
echo "pending text left out. Times:"
sed 's/^/  /' $L/g5_times.txt
echo
echo "Release run (signoff run signoff/undercroft.toml --release):"
[ -f $L/g5_release.log ] && cut_line < $L/g5_release.log || echo "  (no log)"
echo
echo "make signoff, signoff-command (signoff run signoff/undercroft.toml --record):"
[ -f $Q/build/signoff/signoff-command.log ] && cut_line < $Q/build/signoff/signoff-command.log || echo "  (no log)"
echo
echo "make signoff, signoff-shift (signoff/undercroft_shift.toml --only power,ir):"
[ -f $Q/build/signoff/signoff-shift.log ] && cut_line < $Q/build/signoff/signoff-shift.log || echo "  (no log)"
echo
echo "make signoff, summary (build/signoff/summary.txt):"
[ -f $Q/build/signoff/summary.txt ] && sed 's| (log in.*||' $Q/build/signoff/summary.txt | cut_line || echo "  (no summary)"
echo
echo "make signoff, own checks' failing lines:"
for f in $Q/build/signoff/*.log; do
    step=$(basename $f .log)
    case $step in signoff-command|signoff-shift) continue;; esac
    if grep -q "^FAIL $step" $Q/build/signoff/$step.verdict 2>/dev/null; then
        echo "  $step:"; grep -h "FAIL\|Error\|error" $f | head -n 12 | cut -c1-200 | sed 's/^/    /'
    fi
done
echo
echo "make signoff, clock tree check (build/checks/clock_tree.txt):"
[ -f $Q/build/checks/clock_tree.txt ] && sed 's/^/  /' $Q/build/checks/clock_tree.txt | cut -c1-200 || echo "  (no report)"
echo
echo "make handoff (views.txt):"
[ -f $Q/build/undercroft/handoff/views.txt ] && sed 's/^/  /' $Q/build/undercroft/handoff/views.txt || { echo "  (no views.txt)"; tail -n 5 $L/g5_handoff.log | sed 's/^/  /'; }
} > $out
sed -i "s|$Q/||g; s|$L/buildQ/|build/|g" $out
