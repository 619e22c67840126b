/^\*D_NET/ { inside = 1; text = ""; port = 0 }
inside {
    text = text $0 "\n"
    if (/^\*P /) port = 1
    if (/^\*END/) {
        inside = 0
        # the first net that stays inside the block, so that no top net covers it
        if (!dropped && !port) dropped = 1
        else printf "%s", text
    }
    next
}
{ print }
