# a copy of a SPEF with its first net left out and, in the second, a
# connection to a pin that no cell has
/^\*D_NET / { nets++ }
nets == 1 { next }
nets == 2 && !renamed && /^\*I / { sub(/:[^ ]+ /, ":NO_SUCH_PIN "); renamed = 1 }
{ print }
