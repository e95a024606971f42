# the points of one pin shape share their x, so the first run of one x goes
BEGIN { FS = "," }
NR == 1 { first = $1; dropping = 1 }
dropping && $1 != first { dropping = 0 }
!dropping { print }
