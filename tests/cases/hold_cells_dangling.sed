# The port buffer input2, resized into a delay cell by hold repair, loses its only load
/^ *- net2 ( input2 Y )/s/ ( hold9435 A )//
