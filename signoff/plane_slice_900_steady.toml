include = ["signoff/plane_slice_900.toml"]
[power]
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
