# Chain list with two neighbouring flops swapped

# Chain 5 keeps its length and its scan output, so only the check of every
# stage can see that its 10th and 11th flops are listed in the wrong order.
/^chain / { chain = $2; stage = 0; print; next }
/^[ \t]/ { stage++ }
chain == 5 && stage == 10 { held = $0; next }
{ print }
chain == 5 && stage == 11 { print held }
