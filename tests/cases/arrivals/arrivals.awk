# the first pin 1 ps later, the second lost, the third renamed
NR == 1 { printf "%s %s %s %.2f\n", $1, $2, $3, $4 + 1.0; next }
NR == 2 { next }
NR == 3 { printf "%s %s %s_moved %s\n", $1, $2, $3, $4; next }
{ print }
