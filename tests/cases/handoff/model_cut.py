# Model case: the model cut off inside a table, as a write that stopped part way would leave it
# expect: FAIL model: the model or the port timing cannot be read

import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Keep the text up to the middle of the values of the thousandth table
position = 0
for count in range(1000):
    position = text.index('values(', position + 1)
open(target, 'w').write(text[:position + 20])
print(f"model_cut: {position + 20} of {len(text)} characters kept in {target}")
