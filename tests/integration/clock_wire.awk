# Prints the net, start x, y and end x of the longest horizontal Metal3 wire of any clock net in a DEF.
/^NETS / { in_nets = 1; next }
/^END NETS/ { in_nets = 0 }
!in_nets { next }
$1 == "-" { net = $2; clock = 0 }
/\+ USE CLOCK/ { clock = 1 }
clock && ($1 == "NEW" || $2 == "ROUTED") {
    i = ($1 == "NEW") ? 2 : 3
    if ($i == "TAPER") i++
    if ($i != "Metal3" || $(i + 1) != "(") next
    x1 = $(i + 2); y = $(i + 3)
    for (j = i + 4; j <= NF && $j != "("; j++) {}
    if (j > NF || $(j + 2) != "*" || $(j + 1) == "*") next
    x2 = $(j + 1)
    length_now = x2 > x1 ? x2 - x1 : x1 - x2
    if (length_now > best) { best = length_now; found = net " " x1 " " y " " x2 }
}
END { if (found == "") exit 1; print found }
