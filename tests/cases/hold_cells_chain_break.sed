# The first scan input in the nets section loses its net, which breaks its chain
0,/^ *- .*( [^ ]* SI )/s/ ( [^ ]* SI )//
