# ---------------------------------------------------------------------------
# vcd_ids.awk  VCD identifiers renamed for the timer's reader
# ---------------------------------------------------------------------------
# An identifier that starts with '#' or '$' is renamed, since the timer's
# reader takes such a token for a time or a keyword where it stands apart
# from its value, after a vector or a real, and stops on it ("Error: stoll").
# The new name replaces the first character with five, longer than any name
# that the simulator gives, so no two names meet.
function rename(id) {
    if (substr(id, 1, 1) == "#") return "~~~~~" substr(id, 2)
    if (substr(id, 1, 1) == "$") return "}}}}}" substr(id, 2)
    return id
}
header && $1 == "$var" {
    if (length($4) >= 5) {
        print "vcd_ids: FAIL identifier " $4 " of 5 characters or more, which a new name could meet" > "/dev/stderr"
        failed = 1
        exit 1
    }
    $4 = rename($4)
    print
    next
}
header && $1 == "$enddefinitions" { header = 0; print; next }
header { print; next }
/^[bBrR]/ { $2 = rename($2); print; next }
/^[01xzXZ]/ { c = substr($0, 1, 1); print c rename(substr($0, 2)); next }
{ print }
BEGIN { header = 1 }
END { if (failed) exit 1 }
