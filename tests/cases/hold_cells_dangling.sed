# The first hold cell whose only load is a flop's D pin loses that load
0,/^ *- [^ ]* ( hold[0-9]* Y ) ( [^ ]*\$_[A-Z0-9_]* D ) + USE SIGNAL$/s/^\( *- [^ ]* ( hold[0-9]* Y )\) ( [^ ]*\$_[A-Z0-9_]* D ) + USE SIGNAL$/\1 + USE SIGNAL/
