#pragma once

#include <string>
#include <unordered_map>
#include <vector>

namespace tympanum {

class ThreadPool;

struct SpefPin {
  std::string instance;  // empty for a top-level port
  std::string pin;       // pin name, or the port name
  char direction = 'I';  // I, O or B as written
  bool isPort() const { return instance.empty(); }
};

// One net as an RC tree rooted at its driver. Resistors that would close
// a loop are dropped, and caps to other nets are grounded.
struct SpefNet {
  struct Node {
    int parent = -1;
    float resistance = 0.0f;   // ohm, to the parent
    float capacitance = 0.0f;  // fF, ground and coupling
  };

  std::string name;
  float total_capacitance = 0.0f;  // as written on the *D_NET line, fF
  float wire_capacitance = 0.0f;   // sum of the *CAP section, fF
  std::vector<SpefPin> pins;
  int driver = -1;                 // index into pins
  std::vector<Node> nodes;         // parents come before children
  std::vector<int> pin_node;       // tree node of each pin, -1 if unreached
  int dropped_resistors = 0;
  int unreached_nodes = 0;
};

struct NetDelays {
  double wire_capacitance = 0.0;         // fF
  std::vector<double> elmore;            // ps, per pin; 0 at the driver
  std::vector<double> path_resistance;   // ohm, per pin
};

// Elmore delay to every pin with the given pin capacitances (fF) hung on
// the tree; loads not on the tree get zero.
NetDelays reduceNet(const SpefNet &net, const std::vector<double> &pin_capacitance);

// Resistance of the path shared by the routes from the driver to pins a and b.
double sharedResistance(const SpefNet &net, int pin_a, int pin_b);

class SpefFile {
public:
  std::string design;
  std::vector<SpefNet> nets;

  const SpefNet *findNet(const std::string &name) const;
  void index();

private:
  std::unordered_map<std::string, int> by_name_;
};

// Names are returned with the SPEF escapes removed (a\[0\] becomes a[0]).
SpefFile readSpef(const std::string &path, ThreadPool *pool = nullptr);

std::string unescapeName(const std::string &name);

}  // namespace tympanum
