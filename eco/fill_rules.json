{
  "layers": {
    "Metal1": {
      "name": "Metal1", "layer": 8, "datatype": 0, "space_to_outline": 0,
      "non-opc": {"datatype": 22, "width": [5.0, 2.0, 1.0], "height": [5.0, 5.0, 5.0],
                  "space_to_fill": 0.6, "space_to_non_fill": 0.6}
    },
    "Metal2": {
      "name": "Metal2", "layer": 10, "datatype": 0, "space_to_outline": 0,
      "non-opc": {"datatype": 22, "width": [5.0, 2.0, 1.0, 1.0], "height": [5.0, 5.0, 5.0, 2.0],
                  "space_to_fill": 0.5, "space_to_non_fill": 0.5}
    },
    "Metal3": {
      "name": "Metal3", "layer": 30, "datatype": 0, "space_to_outline": 0,
      "non-opc": {"datatype": 22, "width": [5.0, 2.0, 1.0, 1.0], "height": [5.0, 5.0, 5.0, 2.0],
                  "space_to_fill": 0.6, "space_to_non_fill": 0.6}
    },
    "Metal4": {
      "name": "Metal4", "layer": 50, "datatype": 0, "space_to_outline": 0,
      "non-opc": {"datatype": 22, "width": [2.0, 1.0, 1.0], "height": [5.0, 5.0, 2.0],
                  "space_to_fill": 0.6, "space_to_non_fill": 1.0}
    },
    "Metal5": {
      "name": "Metal5", "layer": 67, "datatype": 0, "space_to_outline": 0,
      "non-opc": {"datatype": 22, "width": [2.0], "height": [5.0],
                  "space_to_fill": 0.6, "space_to_non_fill": 1.0}
    },
    "TopMetal1": {
      "name": "TopMetal1", "layer": 126, "datatype": 0, "space_to_outline": 0,
      "non-opc": {"datatype": 22, "width": [10.0], "height": [10.0],
                  "space_to_fill": 3.0, "space_to_non_fill": 4.9}
    }
  }
}
