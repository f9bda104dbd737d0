# A top voltage file without the row of lane 5's pins

# Drop every row of u_lane5
BEGIN { FS = "," }
$1 != "u_lane5" { print }
