# Global route settings

# Keep clock nets on M5 to M7, where the trunk runs
set_routing_layers -clock M5-M7
