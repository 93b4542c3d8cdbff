# Routing settings

# Global routing grid origin, in um
# With the grid at the die's corner, the cell edges of the east bank stack
# and the ejection queue fell on the detailed router's worker boundaries
# (x = 67.83 and 35.91 um), and 31 of their pins could not be reached
# (DRT-0255). A 1 um shift puts every macro pin column inside a cell.
set grid_origin {1.0 1.0}
