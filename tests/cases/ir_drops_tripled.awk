# Every drop in a voltage file three times as large

# Triple each terminal's distance from its rail (0.7 V, or 0 V for VSS)
BEGIN { FS = OFS = "," }
NR == 1 { print; next }
{ $6 = sprintf("%.6f", $2 == "VSS" ? 3 * $6 : 0.7 - 3 * (0.7 - $6)); print }
