# A voltage file with one line cut short

# Keep the first three fields of line 1000
BEGIN { FS = OFS = "," }
NR == 1000 { print $1, $2, $3; next }
{ print }
