# Goethite-EYE 1.125 GHz grade, held by the specification's limits alone
