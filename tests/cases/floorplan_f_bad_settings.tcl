# Fast grade settings with a spare reach shorter than its clusters give
set spare_reach 200
