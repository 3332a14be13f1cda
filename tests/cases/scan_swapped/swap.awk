# Swaps the instances at positions 10 and 11 of chain 3 in a chain map.
$1 == 3 && $2 == 10 { ten = $3; next }
$1 == 3 && $2 == 11 { print 3, 10, $3, $4, $5; print 3, 11, ten, $4, $5; next }
{ print }
